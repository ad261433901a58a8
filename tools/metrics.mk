# FLAT SESSIONS
# One session a mode and a corner, over the top's netlist with each stripe's netlist and parasitics under its
# instance. The flat top holds about 400,000 cells, so a lock keeps to one session a mode at a time, across make calls
# too. OpenROAD's timer runs them: the layout tool's timer gives the kit's full adders negative delays on their sum
# arcs (-9 to -20 ps at SS), which made up hold misses inside the stripe that the sign-off's timer does not see.
METRICS_DIR := build/metrics
FLAT_DIR := $(METRICS_DIR)/flat
FLAT_LOCK = $(METRICS_DIR)/flat.$1.lock
FLAT_THREADS := 4

# The flow's outputs are named by their full path, so that no rule of the flow starts from here. A missing one
# stops the session.
FLAT_LAYOUT := $(foreach level,nae_top nae_stripe,\
  $(foreach file,8_route.odb 8_final.v 8_final.spef,$(CURDIR)/build/$(level)/$(file)))
FLAT_SCRIPT := scripts/flat_session.tcl

# A session's log may hold these warnings and no others: the kit's libraries time some cells from an output pin (1212).
# Any other warning or error, a netlist that names no port of the stripe among them, fails the session.
FLAT_TIMER := sta
FLAT_WARNINGS := 1212

# Runs a session in folder $1 for mode $2 and corner $3, with the settings $4 and the further warnings $5.
define flat_session
	@mkdir -p $1
	@rm -f $1/session.done
	@for level in nae_top nae_stripe; do \
	  for file in 8_final.v 8_final.spef; do \
	    test build/$$level/$$file -nt build/$$level/8_route.odb \
	      || { echo "build/$$level/$$file is older than build/$$level/8_route.odb"; exit 1; }; \
	  done; \
	done
	@echo "flat session $2 $3 in $1"
	@mkdir -p $(METRICS_DIR)
	@flock $(call FLAT_LOCK,$2) env MODE=$2 CORNER=$3 OUT_DIR=$1 $4 \
	  $(FLAT_TIMER) -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $1/session.log 2>&1 \
	  || { tail -20 $1/session.log; exit 1; }
	@! grep -E '^(Error|Warning)' $1/session.log | grep -vE '^Warning ($(subst $(space),|,$(strip $(FLAT_WARNINGS) $5)))[: ]' \
	  || { echo "$1/session.log has the warnings above"; rm -f $1/session.done; exit 1; }
	@test -f $1/session.done
endef

flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(FLAT_DIR)/%/session.done: $(FLAT_LAYOUT) $(FLAT_SCRIPT) $(wildcard constraints/nae_top.*.sdc)
	$(call flat_session,$(@D),$(flat_mode),$(flat_corner))

# BAD CASES
METRICS_CASES := $(METRICS_DIR)/cases

$(METRICS_CASES)/period/session.done: $(METRICS_CASES)/period/nae_top.func.sdc $(FLAT_LAYOUT) $(FLAT_SCRIPT)
	$(call flat_session,$(@D),func,SS,SDC=$<)

# The top's parasitics still join the moved clock pin to its old net (warning 1651).
$(METRICS_CASES)/clock_moved/session.done: $(METRICS_CASES)/clock_moved/nae_top.v $(FLAT_LAYOUT) $(FLAT_SCRIPT)
	$(call flat_session,$(@D),shift,SS,TOP_NETLIST=$<,1651)
