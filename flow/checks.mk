# PHYSICAL CHECKS
# Each check prints its figures, keeps a copy in the build folder and fails on any miss. The flat sessions and their
# folders come from tools/metrics.mk, which is included first.
.PHONY: physical-checks flat-timing group-spacing cell-shares physical-checks-cases
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_PLATFORM)/lef/fakeram_256x64.lef build/nae_stripe/nae_stripe.lef
CHECKS_SDC := $(foreach level,nae_top nae_stripe,$(foreach mode,func shift capture,constraints/$(level).$(mode).sdc))
CHECKS_STRIPE_DEF := build/nae_stripe/8_final.def
CHECKS_TOP_DEF := build/nae_top/8_final.def

FLAT_TIMING_SESSIONS := func_SS func_FF shift_SS shift_FF capture_SS capture_FF
FLAT_SPACING_SESSIONS := shift_SS shift_TT shift_FF capture_SS capture_TT capture_FF
flat_done = $(foreach session,$1,$(FLAT_DIR)/$(session)/session.done)
flat_args = $(foreach session,$1,--session $(FLAT_DIR)/$(session))

FLAT_TIMING_RUN = $(PYTHON) scripts/flat_timing.py
GROUP_SPACING_RUN = $(PYTHON) scripts/group_spacing.py
CELL_SHARES_RUN = $(PYTHON) scripts/cell_shares.py $(foreach lef,$(CHECKS_LEFS),--lef $(lef))

# Runs command $2 with its output kept in $1, and passes on its exit code.
define checks_output
	@mkdir -p $(dir $1)
	@$2 > $1 2>&1; status=$$?; cat $1; exit $$status
endef

FLAT_TIMING_ARGS = $(call flat_args,$(FLAT_TIMING_SESSIONS)) $(foreach sdc,$(CHECKS_SDC),--sdc $(sdc))
GROUP_SPACING_ARGS = $(call flat_args,$(FLAT_SPACING_SESSIONS))
CELL_SHARES_ARGS = --stripe-def $(CHECKS_STRIPE_DEF) --top-def $(CHECKS_TOP_DEF)

flat-timing: $(call flat_done,$(FLAT_TIMING_SESSIONS))
	$(call checks_output,$(METRICS_DIR)/flat_timing.txt,$(FLAT_TIMING_RUN) $(FLAT_TIMING_ARGS))

group-spacing: $(call flat_done,$(FLAT_SPACING_SESSIONS))
	$(call checks_output,$(METRICS_DIR)/group_spacing.txt,$(GROUP_SPACING_RUN) $(GROUP_SPACING_ARGS))

cell-shares:
	$(call checks_output,$(METRICS_DIR)/cell_shares.txt,$(CELL_SHARES_RUN) $(CELL_SHARES_ARGS))

# Every logic cell of each level lies near a spare cluster, and every spare stands where the floorplan stage listed it.
.PHONY: spare-reach spare-reach-cases
spare-reach:
	$(call checks_output,$(METRICS_DIR)/spare_reach.txt,for level in nae_stripe nae_top; do \
	  $(PYTHON) scripts/spare_cover.py --label $$level --def build/$$level/8_final.def --spares build/$$level/spares.csv \
	    || status=1; done; exit $${status:-0})

# A list that gives one spare another place, and a reach that no layout meets, must each fail.
spare-reach-cases:
	@mkdir -p $(METRICS_CASES)/spares
	awk -F, 'NR == 2 {$$4 = $$4 + 1.0} {print}' OFS=, build/nae_stripe/spares.csv > $(METRICS_CASES)/spares/moved.csv
	! $(PYTHON) scripts/spare_cover.py --label moved --def build/nae_stripe/8_final.def --spares $(METRICS_CASES)/spares/moved.csv
	! $(PYTHON) scripts/spare_cover.py --label short --def build/nae_stripe/8_final.def --spares build/nae_stripe/spares.csv --farthest 5
	@echo "spare-reach-cases: both bad cases failed"

# Every check runs, even after another has failed.
physical-checks:
	@failed=""; \
	for check in cell-shares spare-reach flat-timing group-spacing; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	echo "physical checks failed:$${failed:- none}"; \
	test -z "$$failed"

# STRIPE PIN LIMITS
# What the top's routed layout gives the eight stripes' pins at SS, TT and FF: the transition at each clock and data
# input and the load on each output, in the sign-off's timer on the top's netlist and SPEF with the stripe's views of
# the corner, against the limits in those views. It stands apart from physical-checks.
.PHONY: stripe-pin-margins
STRIPE_PINS_DIR := $(METRICS_DIR)/stripe_pins
$(STRIPE_PINS_DIR)/%.txt: build/nae_top/8_final.v build/nae_top/8_final.spef build/nae_stripe/views.done \
  scripts/stripe_pin_loads.tcl
	@mkdir -p $(@D)
	CORNER=$* OUT=$@ NETLIST=build/nae_top/8_final.v SPEF=build/nae_top/8_final.spef STRIPE_LEF=build/nae_stripe/nae_stripe.lef \
	  STRIPE_LIB=build/nae_stripe/nae_stripe_$(call role_of,$*).lib SDC=constraints/nae_top.func.sdc \
	  $(OPENROAD) -no_splash -no_init -threads 4 -exit scripts/stripe_pin_loads.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }

stripe-pin-margins: $(foreach corner,SS TT FF,$(STRIPE_PINS_DIR)/$(corner).txt) scripts/stripe_pin_margins.py
	$(call checks_output,$(METRICS_DIR)/stripe_pin_margins.txt,$(PYTHON) scripts/stripe_pin_margins.py \
	  $(foreach corner,SS TT FF,--corner $(call role_of,$(corner))=build/nae_stripe/nae_stripe_$(call role_of,$(corner)).lib,$(STRIPE_PINS_DIR)/$(corner).txt))

# BAD CASES
# Each case misses one target and must fail its check with that miss named. They are generated into the build folder
# from the current layout, so that the rest of the check sees real data.
CHECKS_CASE_GENERATOR := scripts/make_check_cases.py
CHECKS_DEF_CASES := $(foreach case,slvt hold utilization,$(METRICS_CASES)/$(case)/nae_stripe.def)

$(CHECKS_DEF_CASES) &: $(CURDIR)/$(CHECKS_STRIPE_DEF) $(CHECKS_CASE_GENERATOR) scripts/cell_shares.py
	$(PYTHON) $(CHECKS_CASE_GENERATOR) --out $(METRICS_CASES) --stripe-def $(CHECKS_STRIPE_DEF) \
	  $(foreach lef,$(CHECKS_LEFS),--lef $(lef))

$(METRICS_CASES)/period/nae_top.func.sdc $(METRICS_CASES)/slew/nae_top.func.sdc &: constraints/nae_top.func.sdc \
  $(CHECKS_CASE_GENERATOR)
	$(PYTHON) $(CHECKS_CASE_GENERATOR) --out $(METRICS_CASES) --sdc constraints/nae_top.func.sdc

$(METRICS_CASES)/clock_moved/nae_top.v: $(CURDIR)/build/nae_top/8_final.v $(CHECKS_CASE_GENERATOR)
	$(PYTHON) $(CHECKS_CASE_GENERATOR) --out $(METRICS_CASES) --top-netlist build/nae_top/8_final.v

# Runs command $2 as case $1, which must exit 1 and print a line that matches $3.
define checks_bad_case
	@echo "bad case $1"
	@$2 > $(METRICS_CASES)/$1.txt 2>&1; status=$$?; \
	  grep -E '$3' $(METRICS_CASES)/$1.txt; \
	  if [ $$status -ne 1 ]; then echo "bad case $1 ended with $$status, not 1"; exit 1; fi; \
	  grep -qE '$3' $(METRICS_CASES)/$1.txt || { echo "bad case $1 failed without the miss it was made for"; exit 1; }
endef

# The commands of the cases.
case_shares = $(CELL_SHARES_RUN) --pending /dev/null --stripe-def $(METRICS_CASES)/$1/nae_stripe.def --top-def $(CHECKS_TOP_DEF)
CASE_PERIOD_RUN = $(FLAT_TIMING_RUN) --session $(METRICS_CASES)/period $(foreach sdc,$(CHECKS_SDC),--sdc $(sdc))
CASE_SLEW_RUN = $(FLAT_TIMING_RUN) $(call flat_args,func_SS func_FF) --sdc $(METRICS_CASES)/slew/nae_top.func.sdc
CASE_SESSION_RUN = $(FLAT_TIMING_RUN) --session $(METRICS_CASES)/missing --sdc constraints/nae_top.func.sdc
CASE_TARGET_RUN = $(GROUP_SPACING_RUN) $(call flat_args,shift_SS) --spacing 1100
CASE_CLOCK_RUN = $(GROUP_SPACING_RUN) --session $(METRICS_CASES)/clock_moved

physical-checks-cases: $(CHECKS_DEF_CASES) $(METRICS_CASES)/slew/nae_top.func.sdc $(METRICS_CASES)/period/session.done \
  $(METRICS_CASES)/clock_moved/session.done $(call flat_done,func_SS func_FF shift_SS)
	$(call checks_bad_case,slvt,$(call case_shares,slvt),^nae_stripe SLVT share: .*: MISS$$)
	$(call checks_bad_case,hold,$(call case_shares,hold),^nae_stripe hold buffers: .*: MISS$$)
	$(call checks_bad_case,utilization,$(call case_shares,utilization),^nae_stripe utilization: .*: MISS$$)
	$(call checks_bad_case,missing_def,$(call case_shares,missing),^cell shares: cannot read)
	$(call checks_bad_case,period,$(CASE_PERIOD_RUN),^flat setup func SS: .*: MISS$$)
	$(call checks_bad_case,slew,$(CASE_SLEW_RUN),^clock-path slew func SS .*: MISS$$)
	$(call checks_bad_case,missing_session,$(CASE_SESSION_RUN),^flat timing: no timing summary)
	$(call checks_bad_case,spacing_target,$(CASE_TARGET_RUN),^group spacing shift SS group 3: .*: MISS$$)
	$(call checks_bad_case,clock_moved,$(CASE_CLOCK_RUN),^group spacing shift SS group 1: .* [1-9][^ ]* on a wrong .*MISS$$)
	@echo "physical-checks-cases: every bad case failed"
