BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON := python3

.PHONY: all synth synth-stripe synth-top equiv equiv-stripe equiv-top equiv-routed equiv-routed-stripe equiv-routed-top \
  equiv-broken-stripe equiv-broken-top clean-stripe clean-top help FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%/1_synth.inputs $(BUILD)/%/equiv.inputs $(BUILD)/%/equiv_routed.inputs $(BUILD)/%/routed.ref.v

all: synth equiv

# LIBRARIES
# Slow corner, LVT first. The macro's view comes last because the first file sets the units.
VT_FLAVOURS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIB := $(LIB_DIR)/fakeram_256x64.lib
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Scan flops and clock gates are placed by later steps or by hand. DFFHQx4 and the flops with asynchronous controls
# have no scan twin, no register takes a falling edge, and the platform bars the smallest drive strengths to ease
# congestion.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*
KEEP_CELLS := *u_icg *u_select_inv *u_mux *u_phase_drive*

# SOURCES
# The design files name the RTL where they exist; the wildcard serves until then.
design_files = $(filter-out model/% tb/% tests/%,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $1))
STRIPE_RTL := $(if $(wildcard designs/nae_stripe.json),$(call design_files,designs/nae_stripe.json),$(wildcard rtl/*.v))
TOP_RTL := $(if $(wildcard design.json),$(call design_files,design.json),$(wildcard rtl/*.v))

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and its settings, and is rewritten only when they change, so that a
# stage reruns on new content and never on a new date alone.
define refresh_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' '$(strip $3)'; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "$1: inputs changed"; fi
endef

include tools/tools.mk

# LEVELS
$(BUILD)/nae_stripe/%: LEVEL_TOP := nae_stripe
$(BUILD)/nae_stripe/%: LEVEL_RTL := $(STRIPE_RTL)
$(BUILD)/nae_stripe/%: LEVEL_SDC := constraints/nae_stripe.func.sdc
$(BUILD)/nae_stripe/%: LEVEL_BLACKBOX :=
$(BUILD)/nae_stripe/%: LEVEL_CLOCKS := clk

$(BUILD)/nae_top/%: LEVEL_TOP := nae_top
$(BUILD)/nae_top/%: LEVEL_RTL := $(TOP_RTL)
$(BUILD)/nae_top/%: LEVEL_SDC := constraints/nae_top.func.sdc
$(BUILD)/nae_top/%: LEVEL_BLACKBOX := nae_stripe
$(BUILD)/nae_top/%: LEVEL_CLOCKS := clk pix_clk scan_clk

# SYNTHESIS
$(BUILD)/%/1_synth.inputs: FORCE
	$(call refresh_stamp,$@,$(LEVEL_RTL) $(LEVEL_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(MACRO_LIB),$(SYNTH_VERSION) $(LEVEL_TOP) $(LEVEL_BLACKBOX) $(DONT_USE_CELLS) $(KEEP_CELLS) $(SYNTH_SETTINGS))

synth: synth-stripe synth-top
synth-stripe: $(BUILD)/nae_stripe/1_synth.v
synth-top: $(BUILD)/nae_top/1_synth.v

# EQUIVALENCE
$(BUILD)/%/equiv.inputs: $(BUILD)/%/1_synth.v FORCE
	$(call refresh_stamp,$@,$(BUILD)/$*/1_synth.v $(BUILD)/$*/1_synth.ref.v $(BUILD)/$*/1_synth.ref.v.boxes $(SLOW_LIBS) $(MACRO_LIB),$(EQUIV_VERSION) $(LEVEL_CLOCKS) $(EQUIV_SETTINGS))

equiv: equiv-stripe equiv-top
equiv-stripe: $(BUILD)/nae_stripe/equiv.pass
equiv-top: $(BUILD)/nae_top/equiv.pass

# The routed netlist, the flow's last, against the same RTL with scan_en held at 0 and the scan outputs taken off.
$(BUILD)/%/equiv_routed.inputs: $(BUILD)/%/8_final.noscan.v $(BUILD)/%/routed.ref.v FORCE
	$(call refresh_stamp,$@,$(BUILD)/$*/8_final.noscan.v $(BUILD)/$*/routed.ref.v $(BUILD)/$*/routed.ref.v.boxes $(SLOW_LIBS) $(MACRO_LIB),$(EQUIV_VERSION) $(LEVEL_CLOCKS) $(EQUIV_SETTINGS) $(EQUIV_SCAN_ENABLE)=0 -$(EQUIV_SCAN_OUT))

equiv-routed: equiv-routed-stripe equiv-routed-top
equiv-routed-stripe: $(BUILD)/nae_stripe/equiv_routed.pass
equiv-routed-top: $(BUILD)/nae_top/equiv_routed.pass

# The same job on a copy of the routed netlist with one gate changed must fail.
equiv-broken-stripe: $(BUILD)/nae_stripe/equiv_broken.fail
equiv-broken-top: $(BUILD)/nae_top/equiv_broken.fail

# PHYSICAL STAGES
-include flow/flow.mk
-include flow/handoff.mk
-include flow/eco.mk

# THE PROJECT'S OWN CHECKS
include tools/metrics.mk
include flow/checks.mk
include tools/reset.mk
include tools/ir.mk
include tools/scan.mk
include tools/test_entry.mk

ifeq ($(wildcard flow/flow.mk),)
PHYSICAL_STAGES := floorplan pdn scan place cts route final
$(foreach stage,$(PHYSICAL_STAGES),$(stage)-stripe $(stage)-top):
	@echo "$@: the physical flow (flow/flow.mk) is not in this checkout"
	@exit 1
.PHONY: $(foreach stage,$(PHYSICAL_STAGES),$(stage)-stripe $(stage)-top)
endif

clean-stripe:
	rm -rf $(BUILD)/nae_stripe
clean-top:
	rm -rf $(BUILD)/nae_top

help:
	@echo "synth-stripe synth-top   synthesis into $(BUILD)/<level>/1_synth.v"
	@echo "equiv-stripe equiv-top   equivalence of each netlist against the RTL"
	@echo "equiv-routed-stripe equiv-routed-top   equivalence of each routed netlist against the RTL"
	@echo "equiv-broken-stripe equiv-broken-top the same on a copy with one gate changed, which must fail"
	@echo "clean-stripe clean-top   remove a level's build folder"

FORCE:

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the project's own checks. It runs outside CI.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# UNIT BENCHES
# Verilator builds each bench in the build folder, with the kit's cell models for the cells that the RTL names.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
UNIT_DIR = $(realpath $(BUILD))/unit
verilate = cd $(UNIT_DIR) && rm -f $1$3.log && { verilator --binary --timing -Wno-fatal -j 4 --top-module $1 --Mdir obj_$1$3 -o $1 $2 > $1$3.build.log 2>&1 && ./obj_$1$3/$1 > $1$3.log 2>&1; grep "^BENCH" $1$3.log; grep -q "^BENCH PASS" $1$3.log; }

LANE_RTL = $(wildcard $(CURDIR)/rtl/lane_*.v)
# The stripe and what it instantiates: the lanes, the line-buffer model and the kit's clock gate and buffers.
STRIPE_RTL = $(filter-out %/nae_top.v,$(wildcard $(CURDIR)/rtl/*.v)) $(CURDIR)/model/fakeram_256x64.v \
  -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: unit-tests
unit-tests:
	@mkdir -p $(BUILD)/unit
	$(call verilate,shift_clock_gen_tb,$(CURDIR)/tests/shift_clock_gen_tb.sv $(CURDIR)/rtl/nae_shift_clock_gen.v -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v)
	$(call verilate,mbist_tb,$(CURDIR)/tests/mbist_tb.sv $(CURDIR)/tests/mbist_faulty_ram.sv $(CURDIR)/rtl/stripe_mbist.v)
	# The start-state check must fail on a generator that is never reset.
	sed 's/if (!test_mode) begin/if (1'"'"'b0) begin/' rtl/nae_shift_clock_gen.v > $(BUILD)/unit/unreset_shift_clock_gen.v
	! { $(call verilate,shift_clock_gen_tb,$(CURDIR)/tests/shift_clock_gen_tb.sv $(UNIT_DIR)/unreset_shift_clock_gen.v -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v,_unreset); }
	grep -q "start state gives clocks" $(BUILD)/unit/shift_clock_gen_tb_unreset.log
	$(call verilate,lane_attend_tb,$(CURDIR)/tests/lane_attend_tb.sv $(LANE_RTL))
	# The lane bench must fail on a lane whose result flag is set, not cleared, by the reset:
	# the first edge after the reset then shows a result that no value pass gave.
	rm -rf $(UNIT_DIR)/set_res_valid && mkdir $(UNIT_DIR)/set_res_valid && cp $(LANE_RTL) $(UNIT_DIR)/set_res_valid/
	sed 's/res_valid <= 1'"'"'b0;/res_valid <= 1'"'"'b1;/' rtl/lane_attend.v > $(UNIT_DIR)/set_res_valid/lane_attend.v
	! cmp -s rtl/lane_attend.v $(UNIT_DIR)/set_res_valid/lane_attend.v
	! { $(call verilate,lane_attend_tb,$(CURDIR)/tests/lane_attend_tb.sv $(UNIT_DIR)/set_res_valid/*.v,_set_res_valid); }
	grep -q "with no value pass pending" $(BUILD)/unit/lane_attend_tb_set_res_valid.log
	$(call verilate,stripe_tb,$(CURDIR)/tests/stripe_tb.sv $(STRIPE_RTL))
	# The stripe bench must fail when one expected result bit is flipped (+corrupt).
	cd $(UNIT_DIR) && ./obj_stripe_tb/stripe_tb +corrupt > stripe_tb_corrupt.log 2>&1; ! grep -q "^BENCH PASS" $(UNIT_DIR)/stripe_tb_corrupt.log
	grep -q "^BENCH FAIL" $(BUILD)/unit/stripe_tb_corrupt.log
