# STATIC DROP OF A SCAN SHIFT
# The shift VCD of each level comes from the scan shift simulation, and % stands for the level.
IR_DIR := $(BUILD)/ir
SHIFT_VCD ?= $(BUILD)/scan/%/shift.vcd
SHIFT_IR_SCALE := 1.25
SHIFT_IR_LIMIT_nae_stripe := 1.0
SHIFT_IR_LIMIT_nae_top := 2.0
SHIFT_IR_LAYOUT_nae_stripe ?= $(BUILD)/nae_stripe/8_route.odb
SHIFT_IR_LAYOUT_nae_top ?= $(BUILD)/nae_top/8_route.odb
SHIFT_IR_SPEF_nae_stripe ?= $(BUILD)/nae_stripe/8_final.spef
SHIFT_IR_SPEF_nae_top ?= $(BUILD)/nae_top/8_final.spef
SHIFT_IR_SCOPE ?=
shift_vcd = $(subst %,$1,$(SHIFT_VCD))

.PHONY: shift-ir-nae_stripe shift-ir-nae_top shift-ir-cases shift-vcd-own-nae_stripe shift-vcd-own-nae_top

# The layouts are read where the flow left them and are not prerequisites, so that a check never starts the
# flow again. The script fails where one is missing.
# Runs the check of level $1 on layout $2 at power scale $3 into folder $4, with the settings $5, and leaves the
# exit code in $4/status.
define shift_ir_run
	@mkdir -p $4
	@LEVEL=$1 IR_LAYOUT=$2 IR_SPEF="$(SHIFT_IR_SPEF_$1)" IR_VCD=$(call shift_vcd,$1) IR_SCOPE="$(SHIFT_IR_SCOPE)" \
	  IR_SCALE=$3 IR_LIMIT_PCT=$(SHIFT_IR_LIMIT_$1) IR_OUT=$4 $5 \
	  $(PNR) -exit scripts/shift_ir.tcl > $4/shift_ir.log 2>&1; echo $$? > $4/status
	@grep -h "^SHIFT" $4/shift_ir.log || tail -20 $4/shift_ir.log
endef

shift-ir-nae_stripe: $(call shift_vcd,nae_stripe)
	$(call shift_ir_run,nae_stripe,$(SHIFT_IR_LAYOUT_nae_stripe),$(SHIFT_IR_SCALE),$(IR_DIR)/nae_stripe)
	@test "$$(cat $(IR_DIR)/nae_stripe/status)" -eq 0

# Each stripe instance draws the stripe's own shift power, at the same scale, through its supply pins.
SHIFT_IR_TOP_FEEDS = IR_SOURCES=$(BUILD)/nae_top/power_sources.toml IR_BLOCK_POWER=$(IR_DIR)/nae_stripe/shift_power.txt
shift-ir-nae_top: $(call shift_vcd,nae_top) shift-ir-nae_stripe
	$(call shift_ir_run,nae_top,$(SHIFT_IR_LAYOUT_nae_top),$(SHIFT_IR_SCALE),$(IR_DIR)/nae_top,$(SHIFT_IR_TOP_FEEDS))
	@test "$$(cat $(IR_DIR)/nae_top/status)" -eq 0

# BAD CASES
# Each must end above the limit, with exit code 1 and the script's own line. A run that cannot finish fails the
# target.
SHIFT_IR_TENFOLD := 12.5
shift_ir_expect_fail = status=$$(cat $1/status); grep -q "^SHIFT IR .*: above the limit" $1/shift_ir.log && test $$status -eq 1 \
	  || { echo "$1: the check did not fail on the limit (exit $$status)"; exit 1; }

shift-ir-cases: $(call shift_vcd,nae_stripe)
	@mkdir -p $(IR_DIR)/cases
	$(PYTHON) tests/cases/ir/make_weak_grid.py --def $(BUILD)/nae_stripe/8_final.def --layer M6 --out $(IR_DIR)/cases/weak_grid.def
	$(call shift_ir_run,nae_stripe,$(IR_DIR)/cases/weak_grid.def,$(SHIFT_IR_SCALE),$(IR_DIR)/cases/weak_grid)
	@$(call shift_ir_expect_fail,$(IR_DIR)/cases/weak_grid)
	$(call shift_ir_run,nae_stripe,$(SHIFT_IR_LAYOUT_nae_stripe),$(SHIFT_IR_TENFOLD),$(IR_DIR)/cases/tenfold)
	@$(call shift_ir_expect_fail,$(IR_DIR)/cases/tenfold)
	@echo "shift-ir-cases: both bad cases failed on the limit"

# OWN SHIFT VCD
# These stand in for the scan shift simulation. The netlist written from a layout is shifted in the simulator,
# the top's with the stripe's in each instance, and the kit's RVT models stand for every threshold flavor.
CELL_SIM_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
to_rvt = sed 's/^\( *[A-Za-z0-9_]*_ASAP7_75t_\)\(L\|SL\) /\1R /'

define own_netlist
	@mkdir -p $(IR_DIR)/$1
	LEVEL=$1 IR_LAYOUT=$2 IR_OUT=$(IR_DIR)/$1 IR_NETLIST=$(IR_DIR)/$1/own_netlist.v $(PNR) -exit scripts/ir_netlist.tcl \
	  > $(IR_DIR)/$1/own_netlist.log 2>&1 || { tail -20 $(IR_DIR)/$1/own_netlist.log; exit 1; }
	$(to_rvt) $(IR_DIR)/$1/own_netlist.v > $(IR_DIR)/$1/own_netlist.sim.v
endef

define own_stripe_vcd
	$(call own_netlist,nae_stripe,$(SHIFT_IR_LAYOUT_nae_stripe))
	$(SIM) sim --top ir_shift_stripe_tb -nospecify --threads 4 tests/ir_shift_stripe_tb.sv $(IR_DIR)/nae_stripe/own_netlist.sim.v \
	  model/fakeram_256x64.v $(CELL_SIM_MODELS) +vcd=$(IR_DIR)/nae_stripe/own_shift.vcd > $(IR_DIR)/nae_stripe/own_shift.log 2>&1 \
	  || { tail -20 $(IR_DIR)/nae_stripe/own_shift.log; rm -f $(IR_DIR)/nae_stripe/own_shift.vcd; exit 1; }
	@grep "^BENCH" $(IR_DIR)/nae_stripe/own_shift.log
endef

define own_top_vcd
	$(call own_netlist,nae_top,$(SHIFT_IR_LAYOUT_nae_top))
	$(SIM) sim --top ir_shift_top_tb -nospecify --threads 4 tests/ir_shift_top_tb.sv $(IR_DIR)/nae_top/own_netlist.sim.v \
	  $(IR_DIR)/nae_stripe/own_netlist.sim.v model/fakeram_256x64.v $(CELL_SIM_MODELS) +vcd=$(IR_DIR)/nae_top/own_shift.vcd \
	  > $(IR_DIR)/nae_top/own_shift.log 2>&1 || { tail -20 $(IR_DIR)/nae_top/own_shift.log; rm -f $(IR_DIR)/nae_top/own_shift.vcd; exit 1; }
	@grep "^BENCH" $(IR_DIR)/nae_top/own_shift.log
endef

$(IR_DIR)/nae_stripe/own_shift.vcd:
	$(own_stripe_vcd)

$(IR_DIR)/nae_top/own_shift.vcd: $(IR_DIR)/nae_stripe/own_shift.vcd
	$(own_top_vcd)

shift-vcd-own-nae_stripe:
	$(own_stripe_vcd)

shift-vcd-own-nae_top: $(IR_DIR)/nae_stripe/own_shift.vcd
	$(own_top_vcd)

# GRID DROP ESTIMATE
# The top's grid at the workload power, with each layer's share, for the grid's derivation in the plan. It prints
# figures and judges nothing: the sign-off's drop check is the judge. The powers are those of sign-off runs
# nae_stripe-r3 and nae_top-t2.
GRID_DROP_STRIPE_MW ?= 59.57
GRID_DROP_TOP_MW ?= 25.0
.PHONY: grid-drop
grid-drop:
	@mkdir -p $(BUILD)/metrics/grid_drop
	DROP_LAYOUT=$(BUILD)/nae_top/3_pdn.odb DROP_SOURCES=$(BUILD)/nae_top/power_sources.toml \
	  DROP_STRIPE_MW=$(GRID_DROP_STRIPE_MW) DROP_TOP_MW=$(GRID_DROP_TOP_MW) DROP_OUT=$(BUILD)/metrics/grid_drop/grid_drop.txt \
	  LEVEL=nae_top $(PNR) -exit scripts/grid_drop.tcl > $(BUILD)/metrics/grid_drop/grid_drop.log 2>&1 \
	  || { tail -20 $(BUILD)/metrics/grid_drop/grid_drop.log; exit 1; }
	@cat $(BUILD)/metrics/grid_drop/grid_drop.txt
