#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each and the project's own checks, and lists what failed.
set -u
log=build/signoff-all
mkdir -p $log
failed=""

step() {
    local name=$1
    shift
    if "$@" > $log/$name.log 2>&1; then
        echo "PASS  $name"
    else
        echo "FAIL  $name (see $log/$name.log)"
        failed="$failed $name"
    fi
}

# LAYOUTS
step flow_stripe make route-nae_stripe stripe-views
step flow_top make route-nae_top handoff

# SIGN-OFF COMMAND, ONE LEVEL AT A TIME
# Only SIGNOFF PASS signs a level off. An open run, with every miss pending, counts as a failure here. The
# verdict is copied beside the run's folder, which must exist before the first run starts. SIGNOFF_FLAGS=--release
# runs the release bars as well (nothing may be open).
mkdir -p build/signoff
for level in nae_stripe nae_top; do
    step signoff_$level bash -c "signoff run signoff/$level.toml ${SIGNOFF_FLAGS:-} -j ${SIGNOFF_CORES:-8} --out build/signoff/$level | tee build/signoff/$level.out; grep -q '^SIGNOFF PASS' build/signoff/$level.out"
done

# THE PROJECT'S OWN CHECKS
for check in ${OWN_CHECKS:-physical-checks stripe-pin-margins handoff-stripe-models scan-sim-nae_stripe scan-sim-nae_top reset-sim-nae_stripe reset-sim-nae_top shift-ir-nae_stripe shift-ir-nae_top}; do
    step $check make $check
done

echo "failed:${failed:- none}"
[ -z "$failed" ]
