# TEST ENTRY AND EXIT
# The clock hub and the test control run in the simulator, with timed stand-ins for the hub's
# cells, through the test entry and exit sequence from each start state of the shift clock
# generator. Each bad case breaks one rule of the sequence and must fail on the fault it names.
SIM ?= poppy
BUILD ?= build
TEST_ENTRY_DIR := $(abspath $(BUILD))/test_entry
TEST_ENTRY_FILES := $(addprefix $(CURDIR)/,tests/test_entry/test_entry_tb.sv tests/test_entry/timed_cells.v \
    rtl/nae_clock_hub.v rtl/nae_shift_clock_gen.v rtl/nae_clock_mux.v rtl/nae_test_ctrl.v rtl/nae_reset_sync.v)
TEST_ENTRY_CASES := core_low_at_entry:rise core_high_at_exit:runt pixel_high_at_exit:rise \
    reference_running:rise late_reset:reset no_generator_reset:slot

.PHONY: test-entry test-entry-cases

# Runs the bench as run $1 with the plusargs $2. The log is $1.log and the exit code $1.status.
define test_entry_run
	@mkdir -p $(TEST_ENTRY_DIR)
	cd $(TEST_ENTRY_DIR) && $(SIM) sim $(TEST_ENTRY_FILES) --top test_entry_tb --timescale 1ns/1ps --threads 1 $2 \
	    > $1.log 2>&1; echo $$? > $1.status
endef

test-entry:
	$(call test_entry_run,sequence,)
	@grep -h "^ENTRY" $(TEST_ENTRY_DIR)/sequence.log || tail -20 $(TEST_ENTRY_DIR)/sequence.log
	@test "$$(cat $(TEST_ENTRY_DIR)/sequence.status)" -eq 0 && grep -q "^ENTRY PASS" $(TEST_ENTRY_DIR)/sequence.log

# A bad case counts only if its run ended with the verdict and the fault it was written for.
test-entry-cases:
	@mkdir -p $(TEST_ENTRY_DIR)
	@for item in $(TEST_ENTRY_CASES); do \
	    case=$${item%%:*}; kind=$${item##*:}; \
	    echo "test entry case $$case"; \
	    ( cd $(TEST_ENTRY_DIR) && $(SIM) sim $(TEST_ENTRY_FILES) --top test_entry_tb --timescale 1ns/1ps --threads 1 \
	        +breach=$$case > $$case.log 2>&1; echo $$? > $$case.status ); \
	    grep -h "^ENTRY faults\|ENTRY FAIL" $(TEST_ENTRY_DIR)/$$case.log || tail -20 $(TEST_ENTRY_DIR)/$$case.log; \
	    test "$$(cat $(TEST_ENTRY_DIR)/$$case.status)" -ne 0 \
	        && grep -q "ENTRY FAIL" $(TEST_ENTRY_DIR)/$$case.log \
	        && grep -q "^ENTRY faults of kind $$kind: [1-9]" $(TEST_ENTRY_DIR)/$$case.log \
	        || { echo "test entry case $$case: the bad case passed or failed on something else"; exit 1; }; \
	done
	@echo "TEST ENTRY CASES: every bad case failed"
