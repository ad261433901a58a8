# FOUR-STATE RESET CHECK
SIM ?= poppy
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RESET_DIR := $(BUILD)/reset
RESET_CELL_SOURCE := $(PLATFORM_DIR)/verilog/stdcell
RESET_SIM_OPTIONS := -nospecify --timescale 1ns/1ps
RESET_CYCLES_AFTER ?= 500

# The routed netlists once the flow has written them, the synthesized ones until then.
RESET_STRIPE_NETLIST ?= $(firstword $(wildcard $(BUILD)/nae_stripe/8_final.v) $(BUILD)/nae_stripe/1_synth.v)
RESET_TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/nae_top/8_final.v) $(BUILD)/nae_top/1_synth.v)

# The flops cut in the bad copies, one at each level.
RESET_CUT_STRIPE_FLOP := u_output.out_valid
RESET_CUT_STRIPE_OUTPUT := out_valid
RESET_CUT_TOP_FLOP := u_ingress.error_reg
RESET_CUT_TOP_OUTPUT := status_error

reset_rtl_files = $(filter-out model/% tb/% tests/%,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1))
RESET_STRIPE_RTL := $(call reset_rtl_files,designs/nae_stripe.json)
RESET_TOP_RTL := $(call reset_rtl_files,design.json)

.PHONY: reset-sim-nae_stripe reset-sim-nae_top reset-sim-cases

# CELL MODELS
# The kit's models name the regular threshold only; the copies for the low and super-low ones
# differ in the suffix alone.
RESET_CELL_NAMES := $(notdir $(basename $(wildcard $(RESET_CELL_SOURCE)/asap7sc7p5t_*.v))) empty
RESET_CELL_FILES := $(foreach name,$(RESET_CELL_NAMES),$(foreach vt,_R _L _SL,$(RESET_DIR)/cells/$(name)$(vt).v))
RESET_CELLS := $(RESET_DIR)/cells/stamp

$(RESET_CELLS): $(foreach name,$(RESET_CELL_NAMES),$(RESET_CELL_SOURCE)/$(name).v)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $^; do \
	    name=$$(basename $$file .v); \
	    for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$${name}_$$vt.v; done; \
	done
	@touch $@

# RUNS
# $1 run name, $2 bench top, $3 design files. Writes the file list and runs the bench; a missing
# netlist fails the run.
define reset_run
	@mkdir -p $(RESET_DIR)
	@for file in $3; do test -f $$file || { echo "reset check $1: $$file is missing"; exit 1; }; done
	@{ printf '%s\n' $(abspath $3) $(abspath model/fakeram_256x64.v); \
	   for file in $(abspath $(RESET_CELL_FILES)); do echo "-v $$file"; done; \
	   echo $(abspath tests/reset/$2.sv); } > $(RESET_DIR)/$1.f
	@echo "reset check $1: $(SIM) sim -f $(RESET_DIR)/$1.f --top $2"
	@$(SIM) sim -f $(RESET_DIR)/$1.f --top $2 $(RESET_SIM_OPTIONS) +cycles_after=$(RESET_CYCLES_AFTER) \
	    > $(RESET_DIR)/$1.log 2>&1; echo $$? > $(RESET_DIR)/$1.status
	@grep -m5 "^RESET ERROR" $(RESET_DIR)/$1.log || true
	@grep "^RESET \(NOTE result_tlast\|nae_\|PASS\|FAIL\)" $(RESET_DIR)/$1.log || true
endef

reset_passed = test "$$(cat $(RESET_DIR)/$1.status)" -eq 0 && grep -q "^RESET PASS" $(RESET_DIR)/$1.log \
    || { echo "reset check $1 failed (see $(RESET_DIR)/$1.log)"; exit 1; }

# A bad copy counts as caught only if its run failed on the cut output, not on anything else.
reset_caught = test "$$(cat $(RESET_DIR)/$1.status)" -ne 0 && grep -q "^RESET FAIL" $(RESET_DIR)/$1.log \
    && grep -q "^RESET ERROR $2 \(unknown\|is x\)" $(RESET_DIR)/$1.log \
    && echo "reset check $1: the bad copy failed on $2, as it must" \
    || { echo "reset check $1: the bad copy was not caught on $2 (see $(RESET_DIR)/$1.log)"; exit 1; }

reset-sim-nae_stripe: $(RESET_CELLS)
	$(call reset_run,stripe_rtl,nae_stripe_reset_tb,$(RESET_STRIPE_RTL))
	$(call reset_run,stripe_netlist,nae_stripe_reset_tb,$(RESET_STRIPE_NETLIST))
	@echo "netlist: $(RESET_STRIPE_NETLIST)"
	@$(call reset_passed,stripe_rtl)
	@$(call reset_passed,stripe_netlist)

reset-sim-nae_top: $(RESET_CELLS)
	$(call reset_run,top_rtl,nae_top_reset_tb,$(RESET_TOP_RTL))
	$(call reset_run,top_netlist,nae_top_reset_tb,$(RESET_TOP_NETLIST) $(RESET_STRIPE_NETLIST))
	@echo "netlists: $(RESET_TOP_NETLIST) with $(RESET_STRIPE_NETLIST)"
	@$(call reset_passed,top_rtl)
	@$(call reset_passed,top_netlist)

# BAD COPIES
# Each level's netlist with one control flop cut from its reset must fail its check.
reset-sim-cases: $(RESET_CELLS)
	@mkdir -p $(RESET_DIR)/cases
	$(PYTHON) tests/reset/cut_reset.py $(RESET_STRIPE_NETLIST) $(RESET_DIR)/cases/stripe_cut.v --flop $(RESET_CUT_STRIPE_FLOP)
	$(PYTHON) tests/reset/cut_reset.py $(RESET_TOP_NETLIST) $(RESET_DIR)/cases/top_cut.v --flop $(RESET_CUT_TOP_FLOP)
	$(call reset_run,stripe_cut,nae_stripe_reset_tb,$(RESET_DIR)/cases/stripe_cut.v)
	$(call reset_run,top_cut,nae_top_reset_tb,$(RESET_DIR)/cases/top_cut.v $(RESET_STRIPE_NETLIST))
	@$(call reset_caught,stripe_cut,$(RESET_CUT_STRIPE_OUTPUT))
	@$(call reset_caught,top_cut,$(RESET_CUT_TOP_OUTPUT))
