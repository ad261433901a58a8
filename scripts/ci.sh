#!/usr/bin/env bash
# Runs every landing check, two groups side by side, and ends with a count of passed and failed checks.
set -u
mkdir -p build/ci
log=build/ci
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name (see $log/$name.log)"
        tail -15 "$log/$name.log"
    fi
}

run() {
    local name=$1
    shift
    "$@" > "$log/$name.log" 2>&1
    echo $? > "$log/$name.status"
}

# FUNCTION CHECKS
function_group() {
    run signoff_stripe_function signoff run signoff/nae_stripe.toml --only "$SIGNOFF_FUNCTION" -j 4 --out build/signoff/ci_stripe_function &
    local stripe=$!
    run signoff_top_function signoff run signoff/nae_top.toml --only "$SIGNOFF_FUNCTION" -j 4 --out build/signoff/ci_top_function
    wait $stripe
}

# FLOW CHECKS
flow_group() {
    run flow_stripe make route-nae_stripe stripe-views
    if [ "$(cat $log/flow_stripe.status)" -ne 0 ]; then
        return
    fi
    run flow_top make route-nae_top
}

SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,mutants,coverage}
function_group &
function_pid=$!
flow_group
wait $function_pid

for name in signoff_stripe_function signoff_top_function flow_stripe flow_top; do
    if [ -f "$log/$name.status" ]; then
        record $name "$(cat $log/$name.status)"
    else
        echo "did not run" > "$log/$name.log"
        record $name 1
    fi
done

# PLACED AND ROUTED DESIGN CHECKS
for level in nae_stripe nae_top; do
    run stage_$level python3 scripts/check_flow.py --level $level --stage 8_route
    record stage_$level "$(cat $log/stage_$level.status)"
    run floorplan_$level make check-floorplan-$level
    record floorplan_$level "$(cat $log/floorplan_$level.status)"
done
run power_sources make check-power-sources
record power_sources "$(cat $log/power_sources.status)"
run cell_shares make cell-shares
record cell_shares "$(cat $log/cell_shares.status)"
for level in nae_stripe nae_top; do
    run reset_$level make reset-sim-$level
    record reset_$level "$(cat $log/reset_$level.status)"
done
run reset_cases make reset-sim-cases
record reset_cases "$(cat $log/reset_cases.status)"
run unit_tests make unit-tests
record unit_tests "$(cat $log/unit_tests.status)"
run test_entry make test-entry
record test_entry "$(cat $log/test_entry.status)"
run test_entry_cases make test-entry-cases
record test_entry_cases "$(cat $log/test_entry_cases.status)"
run floorplan_cases make check-floorplan-cases
record floorplan_cases "$(cat $log/floorplan_cases.status)"

# A clean routed stage must pass the stage check, and one with negative slack or router markers that nothing lists
# must fail it.
stage_case() {
    local name=$1 expected=$2 summary=$3 route=$4
    local folder=build/ci/$name/nae_stripe/reports
    mkdir -p $folder
    printf "$summary" > $folder/8_route.summary.rpt
    printf "$route" > $folder/8_route.route.rpt
    : > $folder/8_route.check.rpt
    python3 scripts/check_flow.py --level nae_stripe --stage 8_route --build build/ci/$name --pending /dev/null > "$log/$name.log" 2>&1
    if [ $? -eq "$expected" ]; then
        record $name 0
    else
        record $name 1
    fi
}
clean_route='router_markers 0\nwiring_faults 0\nunrouted_nets 0\nsupply_faults 0\n'
stage_case stage_good 0 'wns max 0\nhold wns 3.0\n' "$clean_route"
stage_case stage_bad_setup 1 'wns max -12.5\nhold wns 3.0\n' "$clean_route"
stage_case stage_bad_route 1 'wns max 0\nhold wns 3.0\n' 'router_markers 3\nwiring_faults 0\nunrouted_nets 0\nsupply_faults 0\n'

# EARLY SIGN-OFF AND EQUIVALENCE
run early_stripe signoff run signoff/nae_stripe.toml --early build/nae_stripe/5_place.def -j 4 --out build/signoff/ci_stripe_early &
early_stripe=$!
run early_top signoff run signoff/nae_top.toml --early build/nae_top/5_place.def -j 4 --out build/signoff/ci_top_early &
early_top=$!
run equiv make equiv-routed equiv-broken-stripe equiv-broken-top
wait $early_stripe $early_top
for name in early_stripe early_top equiv; do
    record $name "$(cat $log/$name.status)"
done

echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
