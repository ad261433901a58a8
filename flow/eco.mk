# CHANGES IN METAL ALONE
# A change file names pins to cut, spare inputs to lift off their ties and pins to join to nets. The stage applies it
# to a level's routed database, routes the touched nets again and writes the changed layout, its netlist, parasitics,
# GDS and views into build/LEVEL-NAME, as the flow does for the level. No cell is added, removed, moved or resized.
ECO_LEVEL ?= nae_stripe
ECO_NAME ?= trial
ECO_CHANGE ?= flow/changes/$(ECO_LEVEL).$(ECO_NAME).txt
ECO_BASE := build/$(ECO_LEVEL)
ECO_DIR := build/$(ECO_LEVEL)-$(ECO_NAME)
ECO_RUN = LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_DIR)
ECO_GDS_SOURCES = $(CELL_LEF_FILES) $(if $(filter nae_top,$(ECO_LEVEL)),build/nae_stripe/nae_stripe.lef) $(CELL_GDS_FILES) \
  $(if $(filter nae_top,$(ECO_LEVEL)),build/nae_stripe/8_final.gds)

.PHONY: eco
.PRECIOUS: $(ECO_DIR)/8_route.odb $(ECO_DIR)/eco.inputs
eco: $(ECO_DIR)/8_final.gds $(ECO_DIR)/8_final.v $(ECO_DIR)/views.done

$(ECO_DIR)/eco.inputs: $(ECO_BASE)/8_route.odb FORCE
	$(call refresh_stamp,$@,flow/eco.tcl $(ECO_CHANGE) flow/common.tcl \
	  flow/$(ECO_LEVEL)/settings.tcl $(ECO_BASE)/8_final.def $(ECO_BASE)/spares.csv,$(PNR_VERSION))

$(ECO_DIR)/8_route.odb: $(ECO_DIR)/eco.inputs
	$(ECO_RUN) BASE_DIR=$(ECO_BASE) CHANGE=$(ECO_CHANGE) CORNERS="$(ROUTE_CORNERS)" $(PNR_RUN) flow/eco.tcl \
	  > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@grep -h "^ECO" $(ECO_DIR)/eco.log

$(ECO_DIR)/8_final.def $(ECO_DIR)/8_final.spef: $(ECO_DIR)/8_route.odb
	@test -f $@ || { echo "$@ was not written by the change stage"; exit 1; }

$(ECO_DIR)/8_final.v: $(ECO_DIR)/8_route.odb
	$(ECO_RUN) STAGE=8_route OUT_STAGE=8_final $(PNR_RUN) flow/write_netlist.tcl > $(ECO_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/write_netlist.log; exit 1; }

$(ECO_DIR)/8_final.gds: $(ECO_DIR)/8_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach file,$(filter %.lef,$(ECO_GDS_SOURCES)),--lef $(file)) $(foreach file,$(filter %.gds,$(ECO_GDS_SOURCES)),--gds $(file)) \
	  --allow-empty 'fakeram_*' --out $@ > $(ECO_DIR)/gds_merge.log 2>&1 || { tail -20 $(ECO_DIR)/gds_merge.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_DIR)/gds_merge.log

# The views as the flow writes them, one corner a session, with each pin's limit from the changed layout.
$(ECO_DIR)/views.done: $(ECO_DIR)/8_route.odb $(ECO_DIR)/8_final.spef $(ECO_BASE)/views.sdc
	cp $(ECO_BASE)/views.sdc $(ECO_DIR)/views.sdc
	for pair in SS:slow TT:typical FF:fast; do corner=$${pair%:*}; role=$${pair#*:}; \
	  $(ECO_RUN) STAGE=8_route CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(ECO_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/views_$$corner.log; exit 1; }; \
	  $(ECO_RUN) STAGE=8_route CORNER=$$corner OUT=$(ECO_DIR)/limits_$$corner.session.txt $(PNR_RUN) scripts/view_limits.tcl \
	    > $(ECO_DIR)/limits_$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/limits_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/view_limits.py --model $(ECO_DIR)/$(ECO_LEVEL)_$$role.lib --session $(ECO_DIR)/limits_$$corner.session.txt \
	    --table $(ECO_DIR)/limits_$$role.txt || exit 1; \
	done
	touch $@

# BAD CHANGES
# Each must stop the stage with the fault it was made for: a lift of a cell that is no spare, and a spare input that
# is lifted and left open.
ECO_CASES := build/eco-cases
.PHONY: eco-cases
eco-cases: build/nae_stripe/8_route.odb build/nae_stripe/spares.csv
	@mkdir -p $(ECO_CASES)
	printf 'lift _56783_/A\n' > $(ECO_CASES)/not_spare.txt
	printf 'lift spare_12_inv_0/A\n' > $(ECO_CASES)/open_input.txt
	for case in not_spare:'is no spare' open_input:'leaves the input spare_12_inv_0/A open'; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  if LEVEL=nae_stripe BUILD_DIR=$(ECO_CASES)/$$name BASE_DIR=build/nae_stripe CHANGE=$(ECO_CASES)/$$name.txt \
	    $(PNR_RUN) flow/eco.tcl > $(ECO_CASES)/$$name.log 2>&1; then echo "bad change $$name passed"; exit 1; fi; \
	  grep -q "$$fault" $(ECO_CASES)/$$name.log || { echo "bad change $$name failed without: $$fault"; exit 1; }; \
	  echo "bad change $$name stopped the stage: $$fault"; \
	done
