# SCAN SHIFT SIMULATION
# Each level's final netlist, or its placed one until the flow has routed it, goes through shift,
# capture and shift again in the simulator. The placed top has no netlist of its own until the flow
# writes one, so it is then written here from its layout. The stripe's netlist serves as the nae_stripe
# module inside the top.
SCAN_DIR := $(abspath $(BUILD))/scan
SCAN_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACRO_MODEL := $(CURDIR)/model/fakeram_256x64.v
SCAN_BENCH := $(CURDIR)/tests/scan/scan_tb.sv
SCAN_THREADS ?= 4
scan_netlist = $(firstword $(wildcard $(BUILD)/$1/8_final.v $(BUILD)/$1/5_place.v))
SCAN_STRIPE_NETLIST = $(call scan_netlist,nae_stripe)
SCAN_TOP_NETLIST = $(or $(call scan_netlist,nae_top),$(SCAN_TOP_FROM_LAYOUT))
SCAN_TOP_FROM_LAYOUT := $(SCAN_DIR)/nae_top/placed_from_layout.v
# Only the netlist written here is a prerequisite, so that no rule of the flow is started from here.
SCAN_TOP_PREREQUISITE = $(if $(call scan_netlist,nae_top),,$(SCAN_TOP_FROM_LAYOUT))
SCAN_CHAINS_nae_stripe := 16
SCAN_CHAINS_nae_top := 144

.PHONY: scan-cells scan-sim-nae_stripe scan-sim-nae_top scan-sim-cases

# The flow may write a netlist again while a run goes on, so each run takes a copy first and names it.
define scan_source
	@test -n "$1" || { echo "no netlist to simulate"; exit 1; }
	cp $1 $2
	@echo "SCAN SOURCE $1 $$(date -r $1 '+%F %T') $$(sha256sum < $2 | cut -c1-12)" | tee $2.source
endef

# Runs the bench of level $1 in folder $2 as run $3 on the simulation netlists $4, with the chain table
# and probes of folder $5 and the plusargs $6. The log is $2/$3.log and the exit code $2/$3.status.
define scan_sim
	cd $2 && $(SIM) sim $(SCAN_BENCH) $(CURDIR)/tests/scan/scan_dut_$1.sv $5/probes.sv $4 $(SCAN_MODELS) \
	    $(SCAN_MACRO_MODEL) --top scan_tb -G CHAINS=$(SCAN_CHAINS_$1) --timescale 1ns/1ps -nospecify \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) +table=$5/chains.table $6 > $3.log 2>&1; \
	    echo $$? > $3.status
endef

# A good run exits 0 and says PASS; anything else, a crash or a missing line included, fails.
define scan_pass
	@grep -h "^SCAN" $1.log || tail -20 $1.log
	@test "$$(cat $1.status)" -eq 0 && grep -q "^SCAN $2: PASS" $1.log
endef

# A bad case must end its run with the figure line and bits lost, and exit non-zero.
define scan_must_fail
	@grep -h "^SCAN.*bits lost\|^SCAN.*clock faults" $1.log || { tail -20 $1.log; echo "$1: the run did not finish"; exit 1; }
	@test "$$(cat $1.status)" -ne 0 || { echo "$1: a bad case passed"; exit 1; }
	@grep -q "^SCAN $2: .* [1-9][0-9]* bits lost" $1.log || { echo "$1: no bits lost"; exit 1; }
endef

# A broken test entry loses no bits, since the load follows, so its bad case must instead end with
# clock faults from flops clocked in test entry, and exit non-zero.
define scan_must_fault_entry
	@grep -h "^SCAN.*clock faults\|^SCAN.*in test entry" $1.log || { tail -20 $1.log; echo "$1: the run did not finish"; exit 1; }
	@test "$$(cat $1.status)" -ne 0 || { echo "$1: a bad case passed"; exit 1; }
	@grep -q "^SCAN $2: .* [1-9][0-9]* clock faults" $1.log && grep -q "test entry: [1-9][0-9]* flops of group" $1.log \
	    || { echo "$1: no flop clocked in test entry"; exit 1; }
endef

# CELL MODELS
# The kit's scan flop, flop, clock gate and clock mux cells must behave as the bench expects.
scan-cells:
	@mkdir -p $(SCAN_DIR)/cells
	cd $(SCAN_DIR)/cells && $(SIM) sim $(CURDIR)/tests/scan/scan_cells_tb.sv $(SCAN_MODELS) --top scan_cells_tb \
	    -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > cells.log 2>&1; echo $$? > cells.status
	@grep -h "CELLS" $(SCAN_DIR)/cells/cells.log || tail -20 $(SCAN_DIR)/cells/cells.log
	@test "$$(cat $(SCAN_DIR)/cells/cells.status)" -eq 0 && grep -q "^CELLS: .* behave" $(SCAN_DIR)/cells/cells.log

# STRIPE
scan-sim-nae_stripe: scan-cells
	@test -n "$(SCAN_STRIPE_NETLIST)" || { echo "no netlist of nae_stripe"; exit 1; }
	@mkdir -p $(SCAN_DIR)/nae_stripe
	$(call scan_source,$(SCAN_STRIPE_NETLIST),$(SCAN_DIR)/nae_stripe/stripe_source.v)
	$(PYTHON) scripts/scan_chains.py --top nae_stripe --netlist $(SCAN_DIR)/nae_stripe/stripe_source.v --models $(SCAN_MODELS) \
	    --table $(SCAN_DIR)/nae_stripe/chains.table --probes $(SCAN_DIR)/nae_stripe/probes.sv
	$(PYTHON) scripts/scan_sim_netlist.py $(SCAN_DIR)/nae_stripe/stripe_source.v $(SCAN_DIR)/nae_stripe/netlist.v
	rm -f $(SCAN_DIR)/nae_stripe/shift.vcd
	$(call scan_sim,nae_stripe,$(SCAN_DIR)/nae_stripe,run,netlist.v,$(SCAN_DIR)/nae_stripe,+vcd=$(SCAN_DIR)/nae_stripe/shift.vcd)
	$(call scan_pass,$(SCAN_DIR)/nae_stripe/run,nae_stripe)

# TOP
# Four runs start the shift clock generator in each of its states, two runs at a time. The first
# writes the shift activity.
$(SCAN_TOP_FROM_LAYOUT): $(BUILD)/nae_top/5_place.def scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	BLOCK_LEFS=$(BUILD)/nae_stripe/nae_stripe.lef LAYOUT_DEF=$< NETLIST_OUT=$@ \
	    openroad -no_init -exit -threads $(SCAN_THREADS) scripts/scan_netlist.tcl > $(@D)/placed_from_layout.log 2>&1 \
	    || { tail -20 $(@D)/placed_from_layout.log; exit 1; }

scan-sim-nae_top: scan-cells $(SCAN_TOP_PREREQUISITE)
	@test -n "$(SCAN_STRIPE_NETLIST)" || { echo "no netlist of nae_stripe"; exit 1; }
	@mkdir -p $(SCAN_DIR)/nae_top
	$(call scan_source,$(SCAN_TOP_NETLIST),$(SCAN_DIR)/nae_top/top_source.v)
	$(call scan_source,$(SCAN_STRIPE_NETLIST),$(SCAN_DIR)/nae_top/stripe_source.v)
	$(PYTHON) scripts/scan_chains.py --top nae_top --netlist $(SCAN_DIR)/nae_top/top_source.v \
	    --block-netlist $(SCAN_DIR)/nae_top/stripe_source.v --models $(SCAN_MODELS) \
	    --table $(SCAN_DIR)/nae_top/chains.table --probes $(SCAN_DIR)/nae_top/probes.sv
	$(PYTHON) scripts/scan_sim_netlist.py $(SCAN_DIR)/nae_top/top_source.v $(SCAN_DIR)/nae_top/netlist.v
	$(PYTHON) scripts/scan_sim_netlist.py $(SCAN_DIR)/nae_top/stripe_source.v $(SCAN_DIR)/nae_top/stripe_netlist.v
	rm -f $(SCAN_DIR)/nae_top/shift.vcd
	{ $(call scan_sim,nae_top,$(SCAN_DIR)/nae_top,state0,netlist.v stripe_netlist.v,$(SCAN_DIR)/nae_top,+start_state=0 +vcd=$(SCAN_DIR)/nae_top/shift.vcd); } & \
	    $(call scan_sim,nae_top,$(SCAN_DIR)/nae_top,state1,netlist.v stripe_netlist.v,$(SCAN_DIR)/nae_top,+start_state=1); wait
	{ $(call scan_sim,nae_top,$(SCAN_DIR)/nae_top,state2,netlist.v stripe_netlist.v,$(SCAN_DIR)/nae_top,+start_state=2); } & \
	    $(call scan_sim,nae_top,$(SCAN_DIR)/nae_top,state3,netlist.v stripe_netlist.v,$(SCAN_DIR)/nae_top,+start_state=3); wait
	$(call scan_pass,$(SCAN_DIR)/nae_top/state0,nae_top)
	$(call scan_pass,$(SCAN_DIR)/nae_top/state1,nae_top)
	$(call scan_pass,$(SCAN_DIR)/nae_top/state2,nae_top)
	$(call scan_pass,$(SCAN_DIR)/nae_top/state3,nae_top)
	@awk '/^SCAN nae_top: [0-9]+ chains/ {runs++; lost += $$9; chains = $$3; flops = $$5; longest = $$8 + 0} \
	    END {printf "SCAN nae_top: %d chains, %d flops, longest %d, %d bits lost (shift, capture, shift) in %d runs, one from each generator state\n", \
	    chains, flops, longest, lost, runs}' $(SCAN_DIR)/nae_top/state[0-3].log

# BAD CASES
# Bad netlists come from the stripe's netlist and the top's, written by scripts/scan_cases.py into
# the build folder. The chain trace must find the broken chains, and the bench, given the good
# netlist's table and probes, must lose bits on each. The top runs once from a generator state one
# step ahead without the reset pulses and once with the core clock stopped low for test entry, and
# the cell check runs once on a clock gate whose latch opens in the wrong phase.
SCAN_CASES_DIR := $(SCAN_DIR)/cases
SCAN_STRIPE_CASES := si_swap chain_cut scan_enable_stuck

scan-sim-cases: scan-sim-nae_stripe $(SCAN_TOP_PREREQUISITE)
	@mkdir -p $(SCAN_CASES_DIR)/top
	$(call scan_source,$(SCAN_TOP_NETLIST),$(SCAN_CASES_DIR)/top/top_source.v)
	$(PYTHON) scripts/scan_chains.py --top nae_top --netlist $(SCAN_CASES_DIR)/top/top_source.v \
	    --block-netlist $(SCAN_DIR)/nae_stripe/stripe_source.v --models $(SCAN_MODELS) \
	    --table $(SCAN_CASES_DIR)/top/chains.table --probes $(SCAN_CASES_DIR)/top/probes.sv
	$(PYTHON) scripts/scan_sim_netlist.py $(SCAN_CASES_DIR)/top/top_source.v $(SCAN_CASES_DIR)/top/netlist.v
	$(PYTHON) scripts/scan_sim_netlist.py $(SCAN_DIR)/nae_stripe/stripe_source.v $(SCAN_CASES_DIR)/top/stripe_netlist.v
	$(PYTHON) scripts/scan_cases.py --level nae_stripe --netlist $(SCAN_DIR)/nae_stripe/stripe_source.v \
	    --table $(SCAN_DIR)/nae_stripe/chains.table --out $(SCAN_CASES_DIR)
	$(PYTHON) scripts/scan_cases.py --level nae_top --netlist $(SCAN_CASES_DIR)/top/top_source.v --out $(SCAN_CASES_DIR)
	@for case in si_swap chain_cut; do \
	    $(PYTHON) scripts/scan_chains.py --top nae_stripe --netlist $(SCAN_CASES_DIR)/$$case.v --models $(SCAN_MODELS) \
	        --table $(SCAN_CASES_DIR)/$$case.table --probes $(SCAN_CASES_DIR)/$$case.probes.sv > $(SCAN_CASES_DIR)/$$case.trace.log 2>&1; \
	    status=$$?; head -2 $(SCAN_CASES_DIR)/$$case.trace.log; tail -1 $(SCAN_CASES_DIR)/$$case.trace.log; \
	    grep -q "^CHAINS nae_stripe: .*, [1-9][0-9]* faults" $(SCAN_CASES_DIR)/$$case.trace.log && test $$status -ne 0 \
	        || { echo "CASE $$case: the chain trace passed a broken chain"; exit 1; }; \
	done
	$(PYTHON) scripts/scan_chains.py --top nae_top --netlist $(SCAN_CASES_DIR)/stripe_crossed.v \
	    --block-netlist $(SCAN_DIR)/nae_stripe/stripe_source.v \
	    --models $(SCAN_MODELS) --table $(SCAN_CASES_DIR)/stripe_crossed.table --probes $(SCAN_CASES_DIR)/stripe_crossed.probes.sv \
	    > $(SCAN_CASES_DIR)/stripe_crossed.trace.log 2>&1; status=$$?; tail -4 $(SCAN_CASES_DIR)/stripe_crossed.trace.log; \
	    grep -q "^CHAINS nae_top: .*, [1-9][0-9]* faults" $(SCAN_CASES_DIR)/stripe_crossed.trace.log && test $$status -ne 0 \
	        || { echo "CASE stripe_crossed: the chain trace passed chains that cross stripes"; exit 1; }
	for case in $(SCAN_STRIPE_CASES); do \
	    $(PYTHON) scripts/scan_sim_netlist.py $(SCAN_CASES_DIR)/$$case.v $(SCAN_CASES_DIR)/$$case.sim.v || exit 1; \
	done
	{ $(call scan_sim,nae_stripe,$(SCAN_CASES_DIR),si_swap,si_swap.sim.v,$(SCAN_DIR)/nae_stripe,); } & \
	    $(call scan_sim,nae_stripe,$(SCAN_CASES_DIR),chain_cut,chain_cut.sim.v,$(SCAN_DIR)/nae_stripe,); wait
	{ $(call scan_sim,nae_stripe,$(SCAN_CASES_DIR),scan_enable_stuck,scan_enable_stuck.sim.v,$(SCAN_DIR)/nae_stripe,); } & \
	    $(call scan_sim,nae_top,$(SCAN_CASES_DIR),unreset_state1,top/netlist.v top/stripe_netlist.v,$(SCAN_CASES_DIR)/top,+start_state=1 +skip_reset); wait
	$(call scan_sim,nae_top,$(SCAN_CASES_DIR),core_low_at_entry,top/netlist.v top/stripe_netlist.v,$(SCAN_CASES_DIR)/top,+start_state=0 +core_low_at_entry)
	$(call scan_must_fail,$(SCAN_CASES_DIR)/si_swap,nae_stripe)
	$(call scan_must_fail,$(SCAN_CASES_DIR)/chain_cut,nae_stripe)
	$(call scan_must_fail,$(SCAN_CASES_DIR)/scan_enable_stuck,nae_stripe)
	$(call scan_must_fail,$(SCAN_CASES_DIR)/unreset_state1,nae_top)
	$(call scan_must_fault_entry,$(SCAN_CASES_DIR)/core_low_at_entry,nae_top)
	sed 's/not (int_fwire_clk, delayed_CLK);/buf (int_fwire_clk, delayed_CLK);/' \
	    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(SCAN_CASES_DIR)/open_high_gate_models.v
	@! cmp -s $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SCAN_CASES_DIR)/open_high_gate_models.v \
	    || { echo "CASE open_high_gate: no model was changed"; exit 1; }
	cd $(SCAN_CASES_DIR) && $(SIM) sim $(CURDIR)/tests/scan/scan_cells_tb.sv open_high_gate_models.v \
	    $(filter-out %SEQ_RVT_TT_220101.v,$(SCAN_MODELS)) --top scan_cells_tb -nospecify --threads $(SCAN_THREADS) \
	    --build-threads $(SCAN_THREADS) > open_high_gate.log 2>&1; \
	    echo $$? > open_high_gate.status
	@grep -h "CELLS" $(SCAN_CASES_DIR)/open_high_gate.log || { tail -20 $(SCAN_CASES_DIR)/open_high_gate.log; exit 1; }
	@test "$$(cat $(SCAN_CASES_DIR)/open_high_gate.status)" -ne 0 && grep -q "CELLS: [1-9][0-9]* faults" $(SCAN_CASES_DIR)/open_high_gate.log \
	    || { echo "CASE open_high_gate: the cell check passed a broken clock gate"; exit 1; }
	@echo "SCAN CASES: every bad case failed"
