# PLACE AND ROUTE STAGES
# The router's command line comes from the tool include as PNR.
PNR_RUN = $(PNR) -exit
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
NUM_THREADS ?= 8
export NUM_THREADS

define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set by the tool include"; exit 1; }
	LEVEL=$* $(2) $(PNR_RUN) flow/$(1).tcl > build/$*/$(1).log 2>&1 || { tail -20 build/$*/$(1).log; exit 1; }
endef

# STAGE STAMPS
# Each stage depends on a stamp of its scripts' and settings' content, rewritten only when that
# content changes, so a fresh checkout over a kept build folder reruns nothing that is unchanged.
FLOW_COMMON = flow/common.tcl flow/$*/settings.tcl

build/%/2_floorplan.inputs: FORCE
	$(call refresh_stamp,$@,flow/2_floorplan.tcl flow/spares.tcl flow/$*/floorplan.tcl $(FLOW_COMMON) constraints/$*.func.sdc,$(PNR_VERSION))

build/%/3_pdn.inputs: FORCE
	$(call refresh_stamp,$@,flow/3_pdn.tcl flow/$*/pdn.tcl $(if $(filter nae_top,$*),flow/bumps.tcl) $(FLOW_COMMON),$(PNR_VERSION))

build/%/4_scan.inputs: FORCE
	$(call refresh_stamp,$@,flow/4_scan.tcl $(FLOW_COMMON),$(PNR_VERSION))

build/%/5_place.inputs: FORCE
	$(call refresh_stamp,$@,flow/5_place.tcl $(FLOW_COMMON),$(PNR_VERSION))

build/%/6_cts.inputs: FORCE
	$(call refresh_stamp,$@,flow/6_cts.tcl $(FLOW_COMMON) constraints/$*.func.sdc,$(PNR_VERSION) $(ROUTE_CORNERS))

build/%/7_groute.inputs: FORCE
	$(call refresh_stamp,$@,flow/7_groute.tcl $(FLOW_COMMON),$(PNR_VERSION) $(ROUTE_CORNERS))

build/%/8_route.inputs: FORCE
	$(call refresh_stamp,$@,flow/8_route.tcl $(FLOW_COMMON),$(PNR_VERSION) $(ROUTE_CORNERS))

build/%/gds.inputs: FORCE
	$(call refresh_stamp,$@,flow/gds_merge.py,$(GDS_SOURCES))

build/%/netlist.inputs: FORCE
	$(call refresh_stamp,$@,flow/write_netlist.tcl $(FLOW_COMMON),$(PNR_VERSION))

build/%/views.inputs: FORCE
	$(call refresh_stamp,$@,flow/views.tcl scripts/view_limits.tcl scripts/view_limits.py $(FLOW_COMMON) constraints/$*.func.sdc,$(PNR_VERSION))

# Each stage restarts from the database of the one before, so none is removed as an
# intermediate file.
.PRECIOUS: build/%/2_floorplan.odb build/%/3_pdn.odb build/%/4_scan.odb build/%/5_place.odb \
  build/%/6_cts.odb build/%/7_groute.odb build/%/8_route.odb build/%/8_final.def build/%/8_final.spef \
  build/%/8_final.gds build/%/8_final.png build/%/2_floorplan.inputs build/%/3_pdn.inputs build/%/4_scan.inputs \
  build/%/5_place.inputs build/%/6_cts.inputs build/%/7_groute.inputs build/%/8_route.inputs build/%/gds.inputs \
  build/%/netlist.inputs build/%/views.done build/%/views.inputs build/%/views.sdc

build/%/2_floorplan.odb: build/%/1_synth.v build/%/2_floorplan.inputs
	$(call run_stage,2_floorplan)

build/%/3_pdn.odb: build/%/2_floorplan.odb build/%/3_pdn.inputs
	$(call run_stage,3_pdn)

build/%/4_scan.odb: build/%/3_pdn.odb build/%/4_scan.inputs
	$(call run_stage,4_scan)

build/%/5_place.odb: build/%/4_scan.odb build/%/5_place.inputs
	$(call run_stage,5_place)

# From the clock tree on, setup and hold are repaired at the slow and fast corners together.
ROUTE_CORNERS := SS FF

build/%/6_cts.odb: build/%/5_place.odb build/%/6_cts.inputs
	$(call run_stage,6_cts,CORNERS="$(ROUTE_CORNERS)")

build/%/7_groute.odb: build/%/6_cts.odb build/%/7_groute.inputs
	$(call run_stage,7_groute,CORNERS="$(ROUTE_CORNERS)")

# The routing stage also writes the final DEF and parasitics. Grouped pattern targets rerun on every call here, so
# these two hang on the database with a recipe that only checks that they were written.
build/%/8_route.odb: build/%/7_groute.odb build/%/8_route.inputs
	$(call run_stage,8_route,CORNERS="$(ROUTE_CORNERS)")

build/%/8_final.def build/%/8_final.spef: build/%/8_route.odb
	@test -f $@ || { echo "$@ was not written by the routing stage"; exit 1; }

# The top reads the routed stripe's abstract and timing models.
build/nae_top/2_floorplan.odb: build/nae_stripe/nae_stripe.lef build/nae_stripe/nae_stripe_slow.lib \
  build/nae_stripe/nae_stripe_typical.lib build/nae_stripe/nae_stripe_fast.lib

# GDS MERGE
# The cells' own layouts replace their abstracts. The macro model has no layout, as in the platform's own flow.
CELL_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
build/nae_stripe/%: GDS_SOURCES = $(CELL_LEF_FILES) $(CELL_GDS_FILES)
build/nae_top/%: GDS_SOURCES = $(CELL_LEF_FILES) build/nae_stripe/nae_stripe.lef $(CELL_GDS_FILES) build/nae_stripe/8_final.gds

build/%/8_final.gds: build/%/8_final.def build/%/gds.inputs
	$(PYTHON_EXE) flow/gds_merge.py --def $< --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach file,$(filter %.lef,$(GDS_SOURCES)),--lef $(file)) $(foreach file,$(filter %.gds,$(GDS_SOURCES)),--gds $(file)) \
	  --allow-empty 'fakeram_*' --out $@ > build/$*/gds_merge.log 2>&1 || { tail -20 build/$*/gds_merge.log; rm -f $@; exit 1; }
	@tail -1 build/$*/gds_merge.log

build/nae_top/8_final.gds: build/nae_stripe/8_final.gds

# VIEWS
build/%/views.sdc: build/%/views.inputs
	grep -v set_driving_cell constraints/$*.func.sdc > $@

# Each corner's model is written in a session of its own, or every view takes the slow clock-to-output. A second
# session of the corner then times the routed level under its full functional constraints, driving cell included, and
# scripts/view_limits.py writes from it each input's max_transition and each output's max_capacitance into the model,
# with a table of the limits and their sources in limits_ROLE.txt.
build/%/views.done: build/%/8_route.odb build/%/8_final.spef build/%/views.sdc build/%/views.inputs
	@rm -f $@
	for pair in SS:slow TT:typical FF:fast; do corner=$${pair%:*}; role=$${pair#*:}; \
	  LEVEL=$* STAGE=8_route CORNER=$$corner $(PNR_RUN) flow/views.tcl > build/$*/views_$$corner.log 2>&1 || { tail -20 build/$*/views_$$corner.log; exit 1; }; \
	  LEVEL=$* STAGE=8_route CORNER=$$corner OUT=build/$*/limits_$$corner.session.txt $(PNR_RUN) scripts/view_limits.tcl \
	    > build/$*/limits_$$corner.log 2>&1 || { tail -20 build/$*/limits_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/view_limits.py --model build/$*/$*_$$role.lib --session build/$*/limits_$$corner.session.txt \
	    --table build/$*/limits_$$role.txt || exit 1; \
	done
	touch $@

build/nae_stripe/nae_stripe.lef build/nae_stripe/nae_stripe_slow.lib build/nae_stripe/nae_stripe_typical.lib build/nae_stripe/nae_stripe_fast.lib: build/nae_stripe/views.done
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# PLACED DEF AND PICTURE
# Pattern targets cannot be phony, or make skips their rules.
.PHONY: stripe-views
place-def-%:
	LEVEL=$* STAGE=5_place $(PNR_RUN) flow/write_def.tcl > build/$*/write_def.log 2>&1 || { tail -20 build/$*/write_def.log; exit 1; }

# ROUTED NETLIST
# The flow's last netlist, and a copy without the scan outputs for the equivalence checker.
.PRECIOUS: build/%/8_final.v build/%/8_final.noscan.v
build/%/8_final.v: build/%/8_route.odb build/%/netlist.inputs
	LEVEL=$* STAGE=8_route OUT_STAGE=8_final $(PNR_RUN) flow/write_netlist.tcl > build/$*/write_netlist.log 2>&1 || { tail -20 build/$*/write_netlist.log; exit 1; }

build/%/8_final.noscan.v: build/%/8_final.v
	@test -f $@ || { echo "$@ was not written"; exit 1; }

netlist-%: build/%/8_final.v
	@echo "wrote $< and $(<:.v=.noscan.v)"

build/%/8_final.png: build/%/8_final.def flow/picture.tcl
	LEVEL=$* STAGE=8_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/picture.log 2>&1 || { tail -20 build/$*/picture.log; exit 1; }

picture-%: build/%/8_final.png
	@echo "wrote $<"

stripe-views: build/nae_stripe/nae_stripe.lef build/nae_stripe/nae_stripe_slow.lib build/nae_stripe/nae_stripe_typical.lib build/nae_stripe/nae_stripe_fast.lib

place-%: build/%/5_place.odb
	@grep -h "wns\|SCAN" build/$*/*.log | grep -v "^\[" || true

route-%: build/%/8_route.odb build/%/8_final.gds build/%/8_final.v
	@grep -h "wns\|ROUTE:" build/$*/[5-8]_*.log | grep -v "^\[" || true

# FLOORPLAN AND SCAN CHECK
.PHONY: check-floorplan-nae_stripe check-floorplan-nae_top check-floorplan-cases
check-floorplan-nae_stripe: build/nae_stripe/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --level nae_stripe --def build/nae_stripe/5_place.def \
	  --settings flow/nae_stripe/settings.tcl

check-floorplan-nae_top: build/nae_top/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --level nae_top --def build/nae_top/5_place.def \
	  --settings flow/nae_top/settings.tcl --lef build/nae_stripe/nae_stripe.lef

# Each bad case misses one target and must fail the check, and the good case must pass. The cases are
# generated into the build folder, so no layout file is committed.
FLOORPLAN_CASES := build/floorplan-cases
check-floorplan-cases:
	$(PYTHON) tests/cases/floorplan/make_case.py --out $(FLOORPLAN_CASES)
	$(PYTHON) scripts/check_floorplan.py --level nae_stripe --def $(FLOORPLAN_CASES)/good.def \
	  --settings flow/nae_stripe/settings.tcl --lef $(FLOORPLAN_CASES)/case.lef
	for bad in bad_orient bad_pin bad_chain; do \
	  if $(PYTHON) scripts/check_floorplan.py --level nae_stripe --def $(FLOORPLAN_CASES)/$$bad.def \
	    --settings flow/nae_stripe/settings.tcl --lef $(FLOORPLAN_CASES)/case.lef; then \
	    echo "the floorplan check passed $$bad.def"; exit 1; fi; \
	done

.PHONY: floorplan-cases
floorplan-cases:
	$(PYTHON) tests/cases/floorplan/make_case.py --out $(FLOORPLAN_CASES)

# BUMP FEEDS
# The sign-off reads the top's supply feeds from a committed copy of what the power grid stage writes, and this
# check fails when the two differ, so a new outline cannot leave stale feeds behind.
.PHONY: check-power-sources
check-power-sources: build/nae_top/3_pdn.odb
	@cmp build/nae_top/power_sources.toml signoff/nae_top.power.toml \
	  || { echo "signoff/nae_top.power.toml differs from build/nae_top/power_sources.toml: copy it"; exit 1; }
	@echo "signoff/nae_top.power.toml matches the floorplan's bumps"
