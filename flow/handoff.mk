# HAND-OFF
# The integrator's set, built from the routed databases into one folder with a manifest: the GDS of both levels, the
# abstracts and timing models of both, the routed netlists, the parasitics of each extraction corner and the
# constraints of every mode and corner. The router's rules and the views come from flow/flow.mk, included first.
HANDOFF := build/handoff
HANDOFF_LEVELS := nae_stripe nae_top
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 1
HANDOFF_RUN_THREADS ?= 4
.PHONY: handoff handoff-checks handoff-cases handoff-models
.PRECIOUS: build/%/handoff/spef.inputs build/%/handoff/sdc.inputs build/%/handoff/check.inputs build/%/handoff/spef.done \
  build/%/handoff/views_check.txt build/nae_top/handoff/abstract.inputs

# The commit of the checkout, marked when tracked files differ from it.
HANDOFF_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),+modified)
OPENROAD_VERSION = $(shell $(OPENROAD) -version)
OPENROAD_RUN = $(OPENROAD) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

role_of = $(if $(filter SS,$1),slow,$(if $(filter TT,$1),typical,fast))

# Runs the command $2 with its output in the log $1, and shows the log's end on a failure.
define handoff_run
	@mkdir -p $(dir $1)
	$2 > $1 2>&1 || { tail -20 $1; exit 1; }
endef

# Runs the check $2 with its output kept in $1, and passes on its exit code.
define handoff_report
	@mkdir -p $(dir $1)
	@$2 > $1 2>&1; status=$$?; cat $1; exit $$status
endef

# ENGINE ABSTRACT
# The integrator's abstract has the engine's supply pins on the top grid layer alone, and every signal pin and
# obstruction as in the views' abstract.
build/nae_top/handoff/abstract.inputs: FORCE
	$(call refresh_stamp,$@,flow/abstract.tcl flow/common.tcl flow/nae_top/settings.tcl,$(PNR_VERSION))

build/nae_top/handoff/nae_top.lef: build/nae_top/8_route.odb build/nae_top/handoff/abstract.inputs build/nae_stripe/nae_stripe.lef
	$(call handoff_run,build/nae_top/handoff/abstract.log,LEVEL=nae_top STAGE=8_route OUT=$@ NUM_THREADS=$(HANDOFF_RUN_THREADS) $(PNR_RUN) flow/abstract.tcl)

build/nae_top/handoff/abstract_check.txt: build/nae_top/handoff/nae_top.lef build/nae_top/nae_top.lef scripts/check_abstract.py
	$(call handoff_report,$@,$(PYTHON) scripts/check_abstract.py --lef $< --layer M9 --reference build/nae_top/nae_top.lef)

# The top's views, written by the rules of flow/flow.mk.
build/nae_top/nae_top.lef build/nae_top/nae_top_slow.lib build/nae_top/nae_top_typical.lib build/nae_top/nae_top_fast.lib: build/nae_top/views.done
	@test -f $@ || { echo "$@ was not written"; exit 1; }

# TIMING VIEWS
# Each level's three models against the constraints that they were written from, and the kit's cells of each corner.
# Every input pin must carry a max_transition, every output a max_capacitance and every clock port of the level its
# max_transition, each the one in the limits table that the views rule wrote for the corner.
KIT_LIB = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$1_nldm_220122.lib.gz
views_libs = $(foreach role,slow typical fast,build/$1/$1_$(role).lib)

build/%/handoff/views_check.txt: build/%/views.done build/%/views.sdc scripts/check_views.py
	$(call handoff_report,$@,$(PYTHON) scripts/check_views.py --level $* $(foreach corner,SS TT FF,\
	  --lib $(call role_of,$(corner))=build/$*/$*_$(call role_of,$(corner)).lib \
	  --limits $(call role_of,$(corner))=build/$*/limits_$(call role_of,$(corner)).txt \
	  --kit-lib $(call role_of,$(corner))=$(call KIT_LIB,$(corner))) $(foreach clock,$(LEVEL_CLOCKS),--clock $(clock)) \
	  --sdc build/$*/views.sdc)

# PARASITICS
# ASAP7's extraction rules hold one model (DensityRate 1), which the routing stage and the sign-off extract alike and
# use at the slow, typical and fast corners. The script fails if the rules hold a model that is not named here.
EXTRACTION_CORNERS := nominal:0
EXTRACTION_NAMES := $(foreach entry,$(EXTRACTION_CORNERS),$(firstword $(subst :, ,$(entry))))
HANDOFF_SPEF = build/$1/handoff/spef/$1.$(firstword $(EXTRACTION_NAMES)).spef

build/%/handoff/spef.inputs: FORCE
	$(call refresh_stamp,$@,flow/extract.tcl $(FLOW_COMMON) $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl,$(PNR_VERSION) $(EXTRACTION_CORNERS))

build/%/handoff/spef.done: build/%/8_route.odb build/%/handoff/spef.inputs
	@rm -f $@
	$(call handoff_run,build/$*/handoff/extract.log,LEVEL=$* STAGE=8_route OUT_DIR=build/$*/handoff/spef \
	  EXTRACTION_CORNERS="$(EXTRACTION_CORNERS)" NUM_THREADS=$(HANDOFF_RUN_THREADS) $(PNR_RUN) flow/extract.tcl)
	@grep "^EXTRACT: .*spef" build/$*/handoff/extract.log
	touch $@

define spef_file_rule
build/$1/handoff/spef/$1.$2.spef: build/$1/handoff/spef.done
	@test -f $$@ || { echo "$$@ was not written"; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach name,$(EXTRACTION_NAMES),$(eval $(call spef_file_rule,$(level),$(name)))))

# CONSTRAINTS
# Each mode and corner in a session of its own, in the sign-off's timer on the routed DEF and the hand-off SPEF,
# with the port budgets' clock arrivals written as numbers.
build/%/handoff/sdc.inputs: FORCE
	$(call refresh_stamp,$@,flow/handoff_sdc.tcl $(FLOW_COMMON) $(foreach mode,$(HANDOFF_MODES),constraints/$*.$(mode).sdc) $(SIGNOFF_HELPER),$(OPENROAD_VERSION))

build/%/handoff/check.inputs: FORCE
	$(call refresh_stamp,$@,scripts/port_slack.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$*.$(mode).sdc) $(SIGNOFF_HELPER),$(OPENROAD_VERSION))

# The top reads each stripe's abstract and model of the corner.
STRIPE_VIEWS := build/nae_stripe/nae_stripe.lef $(call views_libs,nae_stripe)
level_views = $(if $(filter nae_top,$1),$(STRIPE_VIEWS))
level_session = $(if $(filter nae_top,$1),STRIPE_LEF=build/nae_stripe/nae_stripe.lef STRIPE_LIB=build/nae_stripe/nae_stripe_$(call role_of,$2).lib)

# Level $1, mode $2, corner $3: the written constraints, and a fresh session on the routed netlist with the committed
# and with the written ones.
define handoff_sdc_rules
build/$1/handoff/sdc/$1.$2.$3.sdc: build/$1/8_final.def build/$1/handoff/spef.done build/$1/handoff/sdc.inputs $(call level_views,$1)
	$$(call handoff_run,build/$1/handoff/sdc/$1.$2.$3.log,LEVEL=$1 MODE=$2 CORNER=$3 DEF=build/$1/8_final.def \
	  SPEF=$(call HANDOFF_SPEF,$1) OUT=$$@ RUN_COMMIT=$(HANDOFF_COMMIT) NUM_THREADS=$(HANDOFF_THREADS) $$(OPENROAD_RUN) flow/handoff_sdc.tcl)

build/$1/handoff/check/$2.$3.committed.txt: build/$1/8_final.v build/$1/handoff/spef.done build/$1/handoff/check.inputs $(call level_views,$1)
	$$(call handoff_run,$$(@:.txt=.log),KIND=level LEVEL=$1 CORNER=$3 SDC=constraints/$1.$2.sdc OUT=$$@ \
	  NETLIST=build/$1/8_final.v SPEF=$(call HANDOFF_SPEF,$1) $(call level_session,$1,$3) $$(OPENROAD_RUN) scripts/port_slack.tcl)

build/$1/handoff/check/$2.$3.written.txt: build/$1/handoff/sdc/$1.$2.$3.sdc build/$1/handoff/check.inputs
	$$(call handoff_run,$$(@:.txt=.log),KIND=level LEVEL=$1 CORNER=$3 SDC=$$< OUT=$$@ \
	  NETLIST=build/$1/8_final.v SPEF=$(call HANDOFF_SPEF,$1) $(call level_session,$1,$3) $$(OPENROAD_RUN) scripts/port_slack.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  build/$(level)/handoff/sdc/$(level).$(mode).$(corner).sdc)))
sdc_pair = $1.$2.$3 build/$1/handoff/check/$2.$3.committed.txt build/$1/handoff/check/$2.$3.written.txt \
  build/$1/handoff/check/$2.$3.written.log
SDC_PAIRS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(call sdc_pair,$(level),$(mode),$(corner)))))

build/handoff-check/sdc_check.txt: $(filter %.txt,$(SDC_PAIRS)) scripts/compare_slack.py
	$(call handoff_report,$@,$(PYTHON) scripts/compare_slack.py $(foreach word,$(SDC_PAIRS),$(if $(filter %.txt %.log,$(word)),$(word),--pair $(word))))

HANDOFF_CHECKS := build/nae_top/handoff/abstract_check.txt build/nae_stripe/handoff/views_check.txt \
  build/nae_top/handoff/views_check.txt build/handoff-check/sdc_check.txt
handoff-checks: $(HANDOFF_CHECKS)

# THE SET
# Each entry is a file of the set and the build file that it is a copy of. The manifest script names the database,
# script and session that made each, and fails on a file that it cannot place.
define handoff_entries
$(foreach level,$(HANDOFF_LEVELS),\
  gds/$(level).gds=build/$(level)/8_final.gds \
  netlist/$(level).v=build/$(level)/8_final.v \
  $(foreach role,slow typical fast,lib/$(level)_$(role).lib=build/$(level)/$(level)_$(role).lib) \
  $(foreach name,$(EXTRACTION_NAMES),spef/$(level).$(name).spef=build/$(level)/handoff/spef/$(level).$(name).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    sdc/$(level).$(mode).$(corner).sdc=build/$(level)/handoff/sdc/$(level).$(mode).$(corner).sdc)) \
  checks/$(level).views.txt=build/$(level)/handoff/views_check.txt) \
lef/nae_stripe.lef=build/nae_stripe/nae_stripe.lef \
lef/nae_top.lef=build/nae_top/handoff/nae_top.lef \
checks/nae_top.abstract.txt=build/nae_top/handoff/abstract_check.txt \
checks/constraints.txt=build/handoff-check/sdc_check.txt
endef
HANDOFF_ENTRIES := $(strip $(handoff_entries))
HANDOFF_SOURCES := $(foreach entry,$(HANDOFF_ENTRIES),$(word 2,$(subst =, ,$(entry))))

handoff: $(HANDOFF_SOURCES) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) --commit '$(HANDOFF_COMMIT)' \
	  --extraction "$(EXTRACTION_CORNERS)" $(foreach entry,$(HANDOFF_ENTRIES),--entry $(entry))
	@echo "hand-off set in $(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files"

# BAD CASES
# Each must fail its check with the miss that it was made for.
HANDOFF_CASES := build/handoff-cases
define handoff_bad_case
	@echo "bad case $1"
	@mkdir -p $(HANDOFF_CASES)
	@$2 > $(HANDOFF_CASES)/$1.txt 2>&1; status=$$?; \
	  grep -E '$3' $(HANDOFF_CASES)/$1.txt; \
	  if [ $$status -ne 1 ]; then echo "bad case $1 ended with $$status, not 1"; exit 1; fi; \
	  grep -qE '$3' $(HANDOFF_CASES)/$1.txt || { echo "bad case $1 failed without the miss it was made for"; exit 1; }
endef

# A fast model that carries the slow clock-to-output, as when one session loads several corners.
$(HANDOFF_CASES)/nae_top_fast.lib: build/nae_top/nae_top_slow.lib build/nae_top/nae_top_fast.lib
	@mkdir -p $(@D)
	sed -e 's/^library (nae_top_slow)/library (nae_top_fast)/' \
	  -e "s/^\( *nom_voltage :\).*/$$(grep -m1 'nom_voltage' build/nae_top/nae_top_fast.lib)/" \
	  -e "s/^\( *nom_temperature :\).*/$$(grep -m1 'nom_temperature' build/nae_top/nae_top_fast.lib)/" $< > $@

# The integrator's abstract with one VDD shape moved from M9 to M8.
$(HANDOFF_CASES)/nae_top.lef: build/nae_top/handoff/nae_top.lef
	@mkdir -p $(@D)
	awk '/^  PIN VDD$$/ {inside = 1} inside && !moved && /^ *LAYER M9 ;/ {sub(/M9/, "M8"); moved = 1} {print}' $< > $@
	grep -q 'LAYER M8 ;' $@

# The stripe's slow model with the max_transition of its clock pin taken out.
$(HANDOFF_CASES)/nae_stripe_slow.lib: build/nae_stripe/nae_stripe_slow.lib
	@mkdir -p $(@D)
	awk '/^ *pin\("clk"\) *\{/ {inside = 1} inside && /^ *max_transition *:/ {inside = 0; next} {print}' $< > $@
	test $$(grep -c 'max_transition' $<) -eq $$(( $$(grep -c 'max_transition' $@) + 1 ))

$(HANDOFF_CASES)/views.sdc: build/nae_top/views.sdc
	@mkdir -p $(@D)
	{ cat $<; echo 'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]'; } > $@

# Every input budget of the stripe 5 ps late, as from a wrong arrival, and a port that does not exist.
$(HANDOFF_CASES)/late.sdc: build/nae_stripe/handoff/sdc/nae_stripe.func.SS.sdc
	@mkdir -p $(@D)
	awk '/^set_input_delay / && / -max / {$$2 = sprintf("%.4f", $$2 + 5)} {print}' $< > $@

$(HANDOFF_CASES)/unknown.sdc: build/nae_stripe/handoff/sdc/nae_stripe.func.SS.sdc
	@mkdir -p $(@D)
	{ cat $<; echo 'set_input_delay 10 -clock [get_clocks {core_clk}] [get_ports {no_such_port}]'; } > $@

$(HANDOFF_CASES)/%.written.txt: $(HANDOFF_CASES)/%.sdc build/nae_stripe/handoff/check.inputs
	$(call handoff_run,$(@:.txt=.log),KIND=level LEVEL=nae_stripe CORNER=SS SDC=$< OUT=$@ \
	  NETLIST=build/nae_stripe/8_final.v SPEF=$(call HANDOFF_SPEF,nae_stripe) $(OPENROAD_RUN) scripts/port_slack.tcl)

CASE_VIEWS_RUN = $(PYTHON) scripts/check_views.py --level nae_top $(foreach corner,SS TT FF,\
  --kit-lib $(call role_of,$(corner))=$(call KIT_LIB,$(corner))) --lib slow=build/nae_top/nae_top_slow.lib \
  --lib typical=build/nae_top/nae_top_typical.lib
CASE_STRIPE_VIEWS_RUN = $(PYTHON) scripts/check_views.py --level nae_stripe $(foreach corner,SS TT FF,\
  --kit-lib $(call role_of,$(corner))=$(call KIT_LIB,$(corner)) \
  --limits $(call role_of,$(corner))=build/nae_stripe/limits_$(call role_of,$(corner)).txt) --clock clk \
  --lib typical=build/nae_stripe/nae_stripe_typical.lib --lib fast=build/nae_stripe/nae_stripe_fast.lib \
  --sdc build/nae_stripe/views.sdc
case_stripe_pair = --pair nae_stripe.func.SS build/nae_stripe/handoff/check/func.SS.committed.txt \
  $(HANDOFF_CASES)/$1.written.txt $(HANDOFF_CASES)/$1.written.log

handoff-cases: $(HANDOFF_CASES)/nae_top.lef $(HANDOFF_CASES)/nae_top_fast.lib $(HANDOFF_CASES)/views.sdc \
  $(HANDOFF_CASES)/nae_stripe_slow.lib build/nae_stripe/views.done \
  $(HANDOFF_CASES)/late.written.txt $(HANDOFF_CASES)/unknown.written.txt build/nae_stripe/handoff/check/func.SS.committed.txt
	$(call handoff_bad_case,views_abstract,$(PYTHON) scripts/check_abstract.py --lef $(HANDOFF_CASES)/nae_top.lef --layer M9,^abstract check: supply pin VDD has shapes off M9: M8: MISS$$)
	$(call handoff_bad_case,slow_fast_model,$(CASE_VIEWS_RUN) --lib fast=$(HANDOFF_CASES)/nae_top_fast.lib --sdc build/nae_top/views.sdc,^views check: fast clock-to-output .* as when one session loads several corners: MISS$$)
	$(call handoff_bad_case,clock_limit,$(CASE_STRIPE_VIEWS_RUN) --lib slow=$(HANDOFF_CASES)/nae_stripe_slow.lib,^views check: .*nae_stripe_slow.lib: clock pin clk has no max_transition: MISS$$)
	$(call handoff_bad_case,driving_cell,$(CASE_VIEWS_RUN) --lib fast=build/nae_top/nae_top_fast.lib --sdc $(HANDOFF_CASES)/views.sdc,^views check: .* sets a driving cell: .*MISS$$)
	$(call handoff_bad_case,late_inputs,$(PYTHON) scripts/compare_slack.py $(call case_stripe_pair,late),^nae_stripe.func.SS input_register setup .*MISS$$)
	$(call handoff_bad_case,unknown_port,$(PYTHON) scripts/compare_slack.py $(call case_stripe_pair,unknown),^nae_stripe.func.SS: reading .* printed .*: MISS$$)
	@echo "handoff-cases: every bad case failed"

# ENGINE MODELS AGAINST FLAT TIMING
# Port-to-register and register-to-port slack of the engine at SS and FF, from the flat routed netlists with their
# SPEF and from the engine's model under a wrapper, both against the hand-off constraints. The model is written in
# func mode, so shift and capture are timed flat only. The flat sessions share the lock of the project's own ones.
# MODELS_TOOL=$(OPENROAD) runs the same sessions in the sign-off's timer, into a folder of their own.
MODELS_TOOL ?= $(PNR)
MODELS_DIR := build/handoff-models$(if $(filter-out $(PNR),$(MODELS_TOOL)),-$(notdir $(firstword $(MODELS_TOOL))))
MODELS_RUN = $(MODELS_TOOL) -no_splash -no_init -threads $(HANDOFF_RUN_THREADS) -exit
MODELS_CORNERS := SS FF
MODELS_MODES ?= $(HANDOFF_MODES)
MODELS_LOCK := build/metrics/flat.lock

$(MODELS_DIR)/wrapper.v: build/nae_top/8_final.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_wrapper.py --netlist $< --top nae_top --out $@

define models_rules
$(MODELS_DIR)/flat.$1.$2.txt: build/nae_top/handoff/sdc/nae_top.$1.$2.sdc build/nae_top/8_final.v build/nae_stripe/8_final.v \
  build/nae_top/handoff/spef.done build/nae_stripe/handoff/spef.done scripts/port_slack.tcl
	@mkdir -p $(MODELS_DIR) build/metrics
	$$(call handoff_run,$$(@:.txt=.log),flock $(MODELS_LOCK) env KIND=flat LEVEL=nae_top CORNER=$2 SDC=$$< OUT=$$@ \
	  NETLIST=build/nae_top/8_final.v SPEF=$(call HANDOFF_SPEF,nae_top) STRIPE_NETLIST=build/nae_stripe/8_final.v \
	  STRIPE_SPEF=$(call HANDOFF_SPEF,nae_stripe) $(MODELS_RUN) scripts/port_slack.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODELS_CORNERS),$(eval $(call models_rules,$(mode),$(corner)))))

# With the constraints' derates, and with the model's own arcs not derated.
define model_rules
$(MODELS_DIR)/model.$1.$2.txt: build/nae_top/handoff/sdc/nae_top.func.$1.sdc build/nae_top/nae_top_$(call role_of,$1).lib \
  build/nae_top/handoff/nae_top.lef \
  $(MODELS_DIR)/wrapper.v scripts/port_slack.tcl
	$$(call handoff_run,$$(@:.txt=.log),env KIND=model LEVEL=nae_top CORNER=$1 SDC=$$< OUT=$$@ NETLIST=$(MODELS_DIR)/wrapper.v \
	  MODEL=build/nae_top/nae_top_$(call role_of,$1).lib MODEL_LEF=build/nae_top/handoff/nae_top.lef $(if $(filter underated,$2),MODEL_DERATE=1.0) \
	  $(MODELS_RUN) scripts/port_slack.tcl)
endef
$(foreach corner,$(MODELS_CORNERS),$(foreach variant,derated underated,$(eval $(call model_rules,$(corner),$(variant)))))

MODELS_SESSIONS := $(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),$(MODELS_DIR)/flat.$(mode).$(corner).txt)) \
  $(foreach corner,$(MODELS_CORNERS),$(foreach variant,derated underated,$(MODELS_DIR)/model.$(corner).$(variant).txt))

handoff-models: $(MODELS_SESSIONS) scripts/model_flat.py
	$(call handoff_report,$(MODELS_DIR)/table.txt,$(PYTHON) scripts/model_flat.py --dir $(MODELS_DIR) \
	  --modes "$(MODELS_MODES)" --corners "$(MODELS_CORNERS)" $(foreach corner,$(MODELS_CORNERS),--model $(corner)=build/nae_top/nae_top_$(call role_of,$(corner)).lib))

# STRIPE MODELS AGAINST THE STRIPE'S OWN TIMING
# Port-to-register, register-to-port and clock pin figures of the stripe at SS and FF in every mode, from its routed
# netlist with the hand-off SPEF and from its model under a wrapper, both against the stripe's hand-off constraints of
# the mode and corner. The model is written in func mode, so shift and capture show how its func arcs stand for the
# test modes. MODELS_TOOL chooses the timer, as for the engine's models.
.PHONY: handoff-stripe-models handoff-stripe-models-cases
STRIPE_MODELS_DIR := build/handoff-stripe-models$(if $(filter-out $(PNR),$(MODELS_TOOL)),-$(notdir $(firstword $(MODELS_TOOL))))
STRIPE_MODELS_MODES := $(HANDOFF_MODES)
STRIPE_MODELS_SCRIPTS := scripts/port_slack.tcl scripts/clock_pin.tcl
stripe_model_lib = build/nae_stripe/nae_stripe_$(call role_of,$1).lib
stripe_handoff_sdc = build/nae_stripe/handoff/sdc/nae_stripe.$1.$2.sdc

$(STRIPE_MODELS_DIR)/wrapper.v: build/nae_stripe/8_final.v scripts/model_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_wrapper.py --netlist $< --top nae_stripe --out $@

# Mode $1, corner $2: the level, and the model with the constraints' derates and with its own arcs not derated.
define stripe_models_rules
$(STRIPE_MODELS_DIR)/level.$1.$2.txt: $(call stripe_handoff_sdc,$1,$2) build/nae_stripe/8_final.v \
  build/nae_stripe/handoff/spef.done $(STRIPE_MODELS_SCRIPTS)
	$$(call handoff_run,$$(@:.txt=.log),env KIND=level LEVEL=nae_stripe CORNER=$2 SDC=$$< OUT=$$@ \
	  NETLIST=build/nae_stripe/8_final.v SPEF=$(call HANDOFF_SPEF,nae_stripe) $(MODELS_RUN) scripts/clock_pin.tcl)

$(foreach variant,derated underated,
$(STRIPE_MODELS_DIR)/model.$1.$2.$(variant).txt: $(call stripe_handoff_sdc,$1,$2) $(call stripe_model_lib,$2) \
  build/nae_stripe/nae_stripe.lef $(STRIPE_MODELS_DIR)/wrapper.v $(STRIPE_MODELS_SCRIPTS)
	$$(call handoff_run,$$(@:.txt=.log),env KIND=model LEVEL=nae_stripe CORNER=$2 SDC=$$< OUT=$$@ \
	  NETLIST=$(STRIPE_MODELS_DIR)/wrapper.v MODEL=$(call stripe_model_lib,$2) MODEL_LEF=build/nae_stripe/nae_stripe.lef \
	  $(if $(filter underated,$(variant)),MODEL_DERATE=1.0) $(MODELS_RUN) scripts/clock_pin.tcl)
)
endef
$(foreach mode,$(STRIPE_MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),$(eval $(call stripe_models_rules,$(mode),$(corner)))))

STRIPE_MODELS_SESSIONS := $(foreach mode,$(STRIPE_MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),\
  $(STRIPE_MODELS_DIR)/level.$(mode).$(corner).txt $(STRIPE_MODELS_DIR)/model.$(mode).$(corner).derated.txt \
  $(STRIPE_MODELS_DIR)/model.$(mode).$(corner).underated.txt))
STRIPE_MODELS_COMPARE = $(PYTHON) scripts/model_level.py --modes "$(STRIPE_MODELS_MODES)" --corners "$(MODELS_CORNERS)" \
  $(foreach mode,$(STRIPE_MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),--sdc $(mode).$(corner)=$(call stripe_handoff_sdc,$(mode),$(corner))))

handoff-stripe-models: $(STRIPE_MODELS_SESSIONS) scripts/model_level.py
	$(call handoff_report,$(STRIPE_MODELS_DIR)/table.txt,$(STRIPE_MODELS_COMPARE) --dir $(STRIPE_MODELS_DIR) \
	  $(foreach corner,$(MODELS_CORNERS),--model $(corner)=$(call stripe_model_lib,$(corner))))

# Bad cases: a level session cut short, a port line with an unreadable slack, and a slow model whose late clock
# tree path is marked as a second early one.
STRIPE_MODELS_CASE := $(HANDOFF_CASES)/stripe-models
stripe_models_case_copy = rm -rf $1 && mkdir -p $1 && cp $(STRIPE_MODELS_SESSIONS) $1/ && \
  cp $(call stripe_model_lib,SS) $1/nae_stripe_slow.lib

$(STRIPE_MODELS_CASE)/short.done: $(STRIPE_MODELS_SESSIONS) $(call stripe_model_lib,SS)
	$(call stripe_models_case_copy,$(@D)/short)
	sed -i '$$d' $(@D)/short/level.func.SS.txt
	touch $@

$(STRIPE_MODELS_CASE)/garbled.done: $(STRIPE_MODELS_SESSIONS) $(call stripe_model_lib,SS)
	$(call stripe_models_case_copy,$(@D)/garbled)
	sed -i '0,/^port input_register /s/^\(port input_register [^ ]*\) [^ ]*/\1 fast/' $(@D)/garbled/level.shift.FF.txt
	grep -q '^port input_register [^ ]* fast ' $(@D)/garbled/level.shift.FF.txt
	touch $@

$(STRIPE_MODELS_CASE)/tree.done: $(STRIPE_MODELS_SESSIONS) $(call stripe_model_lib,SS)
	$(call stripe_models_case_copy,$(@D)/tree)
	sed -i 's/timing_type : max_clock_tree_path;/timing_type : min_clock_tree_path;/' $(@D)/tree/nae_stripe_slow.lib
	! grep -q 'max_clock_tree_path' $(@D)/tree/nae_stripe_slow.lib
	touch $@

stripe_models_case_run = $(STRIPE_MODELS_COMPARE) --dir $(STRIPE_MODELS_CASE)/$1 \
  --model SS=$(STRIPE_MODELS_CASE)/$1/nae_stripe_slow.lib --model FF=$(call stripe_model_lib,FF)

handoff-stripe-models-cases: $(foreach case,short garbled tree,$(STRIPE_MODELS_CASE)/$(case).done) scripts/model_level.py
	$(call handoff_bad_case,stripe_models_short,$(call stripe_models_case_run,short),^model against level: .*level.func.SS.txt: the session did not reach its end$$)
	$(call handoff_bad_case,stripe_models_garbled,$(call stripe_models_case_run,garbled),^model against level: .*level.shift.FF.txt: unparsed line port input_register .* fast .*$$)
	$(call handoff_bad_case,stripe_models_tree,$(call stripe_models_case_run,tree),^model against level: .*nae_stripe_slow.lib: 2 min_clock_tree_path groups .*$$)
	@echo "handoff-stripe-models-cases: every bad case failed"
