SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION = $(shell $(PNR) -version)
SIM_VERSION = $(shell $(SIM) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# SYNTHESIS SETTINGS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
# Raises the price of the leakiest threshold where the SLVT share would pass its limit; empty keeps the default.
SYNTH_LEAK_PRICE ?=
SYNTH_SETTINGS = effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	@mkdir -p $(@D)
	@echo "synthesis of $(LEVEL_TOP) into $@"
	@TMPDIR=/tmp \
	SYNTH_TOP=$(LEVEL_TOP) \
	SYNTH_OUT=$(@D) \
	SYNTH_PLATFORM=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE="$(SYNTH_LEAK_PRICE)" \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIB)" \
	SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_KEEP_CELLS="$(KEEP_CELLS)" \
	SYNTH_BLACKBOX="$(LEVEL_BLACKBOX)" \
	SYNTH_FILES="$(LEVEL_RTL)" \
	SYNTH_SDC=$(LEVEL_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@{ grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log | sort -u; \
	   grep -m1 "^worst slack" $(@D)/synth_results.txt; \
	   cat $(@D)/synth_counts.txt; } > $(@D)/synth_excerpt.txt
	@cat $(@D)/synth_excerpt.txt

# EQUIVALENCE SETTINGS
# The checker refuses paths through a link and inputs in its own folder, so it runs in the build folder's real path
# with copies of its inputs one folder below.
EQUIV_BUDGET_S ?= 1500
EQUIV_THREADS ?= 4
EQUIV_GOLDEN_X ?= free
EQUIV_SETTINGS = budget=$(EQUIV_BUDGET_S) golden_x=$(EQUIV_GOLDEN_X)
equiv_dir = $(realpath $(BUILD))/$*/equiv
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$1,'$(item)')))]

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.inputs
	@echo "equivalence of $(LEVEL_TOP) in $(equiv_dir)"
	@rm -rf $(equiv_dir) $@
	@mkdir -p $(equiv_dir)/in
	@cp $(BUILD)/$*/1_synth.v $(equiv_dir)/in/net.v
	@cp $(BUILD)/$*/1_synth.ref.v $(BUILD)/$*/1_synth.ref.v.boxes $(equiv_dir)/in/
	@cp -r $(BUILD)/$*/1_synth.stages $(equiv_dir)/in/stages
	@{ echo "# written by tools/tools.mk"; \
	  echo "input_paths:"; \
	  echo "  - ['in/1_synth.ref.v', 'in/1_synth.ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/1_synth.ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL_TOP)'"; \
	  echo "verilog_design2_top: '$(LEVEL_TOP)'"; \
	  echo "liberty_files: $(call yaml_list,$(SLOW_LIBS) $(MACRO_LIB))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(LEVEL_CLOCKS))"; \
	  $(if $(word 2,$(LEVEL_CLOCKS)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(equiv_dir)/job.yaml
	@cd $(equiv_dir) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 $(equiv_dir)/run.log; \
	    echo "$(LEVEL_TOP): equivalence exit $$status (0 is the only pass)"; \
	    test $$status -eq 0
	@cp $(equiv_dir)/run.log $@
