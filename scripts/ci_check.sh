#!/bin/bash
# ============================================================================
# ci_check.sh
# Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# A FAIL or ERROR verdict fails the step. OPEN means every failure is listed
# in signoff/pending, which is where the misses are written down.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) ' "$log"
}

mkdir -p build/ci

# Sign-off groups that need only the sources run beside the flow, four
# cores each, while the flow takes the rest.
function_checks() {
    signoff_step build/ci/partition_function.log \
        signoff/fcu_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_partition -j 4 >/dev/null
    echo $? > build/ci/partition_function.rc
    signoff_step build/ci/top_function.log \
        signoff/fcu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 4 >/dev/null
    echo $? > build/ci/top_function.rc
}

# The eight-partition unit's benches, two cores each
derivative_checks() {
    signoff_step build/ci/fcu8_partition_function.log \
        signoff/fcu8_partition.toml --only lock,design,bench --out build/signoff/ci_fcu8_partition -j 2 >/dev/null
    echo $? > build/ci/fcu8_partition_function.rc
    signoff_step build/ci/fcu8_top_function.log \
        signoff/fcu8_top.toml --only lock,design,bench --out build/signoff/ci_fcu8_top -j 2 >/dev/null
    echo $? > build/ci/fcu8_top_function.rc
}
rm -f build/ci/*.rc
function_checks &
function_job=$!
derivative_checks &
derivative_job=$!

# Flow through global placement of the partition, and both tops' synthesis.
# The two units share the partition's netlist and stages, and the own tests
# read the six-partition unit's placed partition.
step "partition placement" make THREADS="$THREADS" place-partition
step "top synthesis" make THREADS="$THREADS" synth-top
step "fcu8 top synthesis" make THREADS="$THREADS" synth-fcu8-top
step "fcu8 partition synthesis" make THREADS="$THREADS" synth-fcu8-partition

wait $function_job
wait $derivative_job
step "partition lock, design, bench, coverage, mutants" sh -c 'cat build/ci/partition_function.log; test "$(cat build/ci/partition_function.rc)" = 0'
step "top lock, design, bench, coverage, mutants" sh -c 'cat build/ci/top_function.log; test "$(cat build/ci/top_function.rc)" = 0'
step "fcu8 partition lock, design, bench" sh -c 'cat build/ci/fcu8_partition_function.log; test "$(cat build/ci/fcu8_partition_function.rc)" = 0'
step "fcu8 top lock, design, bench" sh -c 'cat build/ci/fcu8_top_function.log; test "$(cat build/ci/fcu8_top_function.rc)" = 0'

# Constraints and taps before routing. The eight-partition unit's partition
# is judged on its netlist, so its taps wait for the full run.
step "partition early" signoff_step build/ci/partition_early.log \
    signoff/fcu_partition.toml --early build/fcu_partition/placed.odb --out build/signoff/ci_partition_early -j "$THREADS"
step "top early" signoff_step build/ci/top_early.log \
    signoff/fcu_top.toml --early build/fcu_top/synth.v --out build/signoff/ci_top_early -j "$THREADS"
step "fcu8 partition early" signoff_step build/ci/fcu8_partition_early.log \
    signoff/fcu8_partition.toml --early build/fcu8_partition/synth.v --out build/signoff/ci_fcu8_partition_early -j "$THREADS"
step "fcu8 top early" signoff_step build/ci/fcu8_top_early.log \
    signoff/fcu8_top.toml --early build/fcu8_top/synth.v --out build/signoff/ci_fcu8_top_early -j "$THREADS"

# Own checks: model, census, floorplan and scan targets, reset
step "own tests" python3 -m pytest -q tests

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
