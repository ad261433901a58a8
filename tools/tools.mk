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

# ROUTED NETLIST EQUIVALENCE
# The routed netlist has scan flops, chains and scan_out drivers that the RTL lacks. The job holds scan_en at 0, and
# the scan outputs are taken off both sides: off the reference here, and off the flow's copy of the netlist
# (8_final.noscan.v). The scan inputs then reach nothing that is compared but the boxes' own scan pins.
EQUIV_SCAN_ENABLE := scan_en
EQUIV_SCAN_OUT := scan_out

# It comes from the inputs of synthesis, so it is written again after each synthesis run.
$(BUILD)/%/routed.ref.v: $(BUILD)/%/1_synth.v
	@echo "reference of $(LEVEL_TOP) without $(EQUIV_SCAN_OUT) into $@"
	@$(SYNTH) ref --top $(LEVEL_TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) \
	    $(foreach box,$(LEVEL_BLACKBOX),--blackbox $(box)) --remove-port $(EQUIV_SCAN_OUT) \
	    --findings $(@D)/routed.ref.findings -o $@ $(LEVEL_RTL) > $(@D)/routed.ref.log 2>&1 \
	    || { tail -20 $(@D)/routed.ref.log; exit 1; }

# Runs the job in folder $1 on the netlist that the command $2 writes to in/net.v, and leaves the exit code in
# $1/status.
define equiv_routed_run
	@rm -rf $1
	@mkdir -p $1/in
	@cp $(BUILD)/$*/routed.ref.v $1/in/ref.v
	@cp $(BUILD)/$*/routed.ref.v.boxes $1/in/ref.v.boxes
	@cp -r $(BUILD)/$*/1_synth.stages $1/in/stages
	@$2
	@{ echo "# written by tools/tools.mk"; \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL_TOP)'"; \
	  echo "verilog_design2_top: '$(LEVEL_TOP)'"; \
	  echo "liberty_files: $(call yaml_list,$(SLOW_LIBS) $(MACRO_LIB))"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call yaml_list,$(LEVEL_CLOCKS))"; \
	  $(if $(word 2,$(LEVEL_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {$(EQUIV_SCAN_ENABLE): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $1/job.yaml
	@start=$$(date +%s); cd $1 && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    echo $$status > status; \
	    tail -3 run.log; \
	    echo "$(LEVEL_TOP): equivalence exit $$status in $$(( $$(date +%s) - start )) s (0 is the only pass)"
endef

equiv_routed_dir = $(realpath $(BUILD))/$*/equiv_routed
equiv_broken_dir = $(realpath $(BUILD))/$*/equiv_broken

$(BUILD)/%/equiv_routed.pass: $(BUILD)/%/equiv_routed.inputs
	@rm -f $@
	@echo "equivalence of the routed $(LEVEL_TOP) in $(equiv_routed_dir)"
	$(call equiv_routed_run,$(equiv_routed_dir),cp $(BUILD)/$*/8_final.noscan.v $(equiv_routed_dir)/in/net.v)
	@test "$$(cat $(equiv_routed_dir)/status)" -eq 0
	@cp $(equiv_routed_dir)/run.log $@

# BROKEN COPY
# The first AND2 of the routed netlist made an OR2: the same job must end in 1 (a difference) or 2 (no answer), or
# the check is blind. Exit codes above 2 say that the job itself failed, and fail this target too.
break_gate = sed '0,/^ AND2x2_ASAP7_75t_\(R\|L\|SL\) /s// OR2x2_ASAP7_75t_\1 /'

$(BUILD)/%/equiv_broken.fail: $(BUILD)/%/equiv_routed.inputs
	@rm -f $@
	@echo "equivalence of a broken copy of the routed $(LEVEL_TOP) in $(equiv_broken_dir)"
	$(call equiv_routed_run,$(equiv_broken_dir),$(break_gate) $(BUILD)/$*/8_final.noscan.v > $(equiv_broken_dir)/in/net.v)
	@diff $(BUILD)/$*/8_final.noscan.v $(equiv_broken_dir)/in/net.v | grep "^>" || { echo "no gate was changed"; exit 1; }
	@status=$$(cat $(equiv_broken_dir)/status); test $$status -eq 1 -o $$status -eq 2 \
	    || { echo "the broken copy was not failed with 1 or 2"; exit 1; }
	@cp $(equiv_broken_dir)/run.log $@
