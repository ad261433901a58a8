# PLACE AND ROUTE STAGES
# The router's command line comes from the tool include as PNR.
PNR_RUN = $(PNR) -exit
OPENROAD ?= openroad
PYTHON ?= python3
NUM_THREADS ?= 4
export NUM_THREADS

define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set by the tool include"; exit 1; }
	LEVEL=$* $(PNR_RUN) flow/$(1).tcl > build/$*/$(1).log 2>&1 || { tail -20 build/$*/$(1).log; exit 1; }
endef

# STAGE STAMPS
# Each stage depends on a stamp of its scripts' and settings' content, rewritten only when that
# content changes, so a fresh checkout over a kept build folder reruns nothing that is unchanged.
FLOW_COMMON = flow/common.tcl flow/$*/settings.tcl

build/%/2_floorplan.inputs: FORCE
	$(call refresh_stamp,$@,flow/2_floorplan.tcl flow/$*/floorplan.tcl $(FLOW_COMMON) constraints/$*.func.sdc,$(PNR_VERSION))

build/%/3_pdn.inputs: FORCE
	$(call refresh_stamp,$@,flow/3_pdn.tcl flow/$*/pdn.tcl flow/bumps.tcl $(FLOW_COMMON),$(PNR_VERSION))

build/%/4_scan.inputs: FORCE
	$(call refresh_stamp,$@,flow/4_scan.tcl $(FLOW_COMMON),$(PNR_VERSION))

build/%/5_place.inputs: FORCE
	$(call refresh_stamp,$@,flow/5_place.tcl $(FLOW_COMMON),$(PNR_VERSION))

build/%/netlist.inputs: FORCE
	$(call refresh_stamp,$@,flow/write_netlist.tcl $(FLOW_COMMON),$(PNR_VERSION))

build/nae_stripe/views.inputs: FORCE
	$(call refresh_stamp,$@,flow/views.tcl flow/common.tcl flow/nae_stripe/settings.tcl constraints/nae_stripe.func.sdc,$(PNR_VERSION))

# Each stage restarts from the database of the one before, so none is removed as an
# intermediate file.
.PRECIOUS: build/%/2_floorplan.odb build/%/3_pdn.odb build/%/4_scan.odb build/%/5_place.odb \
  build/%/5_place.png build/%/2_floorplan.inputs build/%/3_pdn.inputs build/%/4_scan.inputs \
  build/%/5_place.inputs build/%/netlist.inputs

build/%/2_floorplan.odb: build/%/1_synth.v build/%/2_floorplan.inputs
	$(call run_stage,2_floorplan)

build/%/3_pdn.odb: build/%/2_floorplan.odb build/%/3_pdn.inputs
	$(call run_stage,3_pdn)

build/%/4_scan.odb: build/%/3_pdn.odb build/%/4_scan.inputs
	$(call run_stage,4_scan)

build/%/5_place.odb: build/%/4_scan.odb build/%/5_place.inputs
	$(call run_stage,5_place)

# The top reads the placed stripe's abstract and timing model.
build/nae_top/2_floorplan.odb: build/nae_stripe/nae_stripe.lef build/nae_stripe/nae_stripe_slow.lib

# STRIPE VIEWS
build/nae_stripe/views.sdc: build/nae_stripe/views.inputs
	grep -v set_driving_cell constraints/nae_stripe.func.sdc > $@

# Each corner's model is written in a session of its own, or every view takes the slow clock-to-output.
build/nae_stripe/nae_stripe.lef build/nae_stripe/nae_stripe_slow.lib build/nae_stripe/nae_stripe_typical.lib build/nae_stripe/nae_stripe_fast.lib &: build/nae_stripe/5_place.odb build/nae_stripe/views.sdc build/nae_stripe/views.inputs
	for corner in SS TT FF; do \
	  LEVEL=nae_stripe STAGE=5_place CORNER=$$corner $(PNR_RUN) flow/views.tcl > build/nae_stripe/views_$$corner.log 2>&1 || { tail -20 build/nae_stripe/views_$$corner.log; exit 1; }; \
	done

# PLACED DEF AND PICTURE
# Pattern targets cannot be phony, or make skips their rules.
.PHONY: stripe-views
place-def-%:
	LEVEL=$* STAGE=5_place $(PNR_RUN) flow/write_def.tcl > build/$*/write_def.log 2>&1 || { tail -20 build/$*/write_def.log; exit 1; }

# PLACED NETLIST
# The flow's last netlist, and a copy without the scan outputs for the equivalence checker.
.PRECIOUS: build/%/5_place.v build/%/5_place.noscan.v
build/%/5_place.v build/%/5_place.noscan.v &: build/%/5_place.odb build/%/netlist.inputs
	LEVEL=$* STAGE=5_place $(PNR_RUN) flow/write_netlist.tcl > build/$*/write_netlist.log 2>&1 || { tail -20 build/$*/write_netlist.log; exit 1; }

netlist-%: build/%/5_place.v
	@echo "wrote $< and $(<:.v=.noscan.v)"

build/%/5_place.png: build/%/5_place.odb flow/picture.tcl
	LEVEL=$* STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > build/$*/picture.log 2>&1 || { tail -20 build/$*/picture.log; exit 1; }

picture-%: build/%/5_place.png
	@echo "wrote $<"

stripe-views: build/nae_stripe/nae_stripe.lef build/nae_stripe/nae_stripe_slow.lib build/nae_stripe/nae_stripe_typical.lib build/nae_stripe/nae_stripe_fast.lib

place-%: build/%/5_place.odb
	@grep -h "wns\|SCAN" build/$*/*.log | grep -v "^\[" || true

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
