#!/bin/bash
# ============================================================================
# signoff_all.sh
# Sign-off of both levels and the project's own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

product=${1:-fcu}
case "$product" in
    fcu | fcu8) ;;
    *)
        echo "usage: scripts/signoff_all.sh [fcu|fcu8]" >&2
        exit 2
        ;;
esac

THREADS=${THREADS:-8}
mkdir -p build/checks
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/checks/$(echo "$name" | tr ' ,' '__').log
    echo "=== $name"
    local started=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "$log"
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -12 "$log"
        echo "=== $name: FAIL ($((SECONDS - started)) s), log in $log"
    fi
}

# Only SIGNOFF PASS signs a level off, so OPEN counts as a miss here.
signoff_level() {
    signoff run "signoff/$1.toml" --record -j "$SIGNOFF_JOBS" > "build/checks/$1_signoff.txt" 2>&1
    grep -q "^SIGNOFF PASS " "build/checks/$1_signoff.txt"
}

summary() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# ----------------------------------------------------------------------------
# Eight-partition unit
# ----------------------------------------------------------------------------
# Its top closes in its own flow, so there is no ECO top, and its levels
# run one after the other.
if [ "$product" = fcu8 ]; then
    SIGNOFF_JOBS=$THREADS
    for level in fcu8_partition fcu8_top; do
        step "$level signoff" signoff_level "$level"
        tail -3 "build/checks/${level}_signoff.txt"
    done

    # The top delivered is the finishing ECO's, beside the flow's own.
    partition_netlist=build/signoff/fcu8_partition/layout/final.v
    top_netlist=build/signoff/fcu8_top/layout/final.v
    top_odb=build/fcu8_top_finish/eco.odb
    top_spef=build/fcu8_top_finish/eco.spef

    step "scan shift fcu8_partition" scripts/scan_shift.sh fcu8_partition
    step "scan shift fcu8_top" scripts/scan_shift.sh fcu8_top --odb "$top_odb" \
        --chains build/fcu8_top/reports/scan_chains.txt
    step "reset check fcu8_partition" scripts/reset_check.sh fcu8_partition --netlist "$partition_netlist"
    step "reset check fcu8_top" scripts/reset_check.sh fcu8_top --netlist "$top_netlist" --netlist "$partition_netlist"
    step "flat timing fcu8_top" scripts/flat_timing.sh --level fcu8_top --top "$top_odb" --top-spef "$top_spef"
    step "clock hierarchy fcu8_top" scripts/clock_hierarchy.sh --level fcu8_top --top "$top_odb" --top-spef "$top_spef"
    step "ir share fcu8_top" python3 scripts/ir_share.py --level fcu8_top
    step "floorplan fcu8_partition" scripts/check_floorplan.sh fcu8_partition build/fcu8_partition/eco.odb
    step "floorplan fcu8_top" scripts/check_floorplan.sh fcu8_top "$top_odb"
    step "vt census fcu8_partition" python3 scripts/vt_census.py --level fcu8_partition \
        --netlist "$partition_netlist" --gds build/fcu8_partition/eco.gds
    step "vt census fcu8_top" python3 scripts/vt_census.py --level fcu8_top --block fcu_partition \
        --netlist "$top_netlist" --gds build/fcu8_top_finish/final.gds
    summary
    exit
fi

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# The top's level check reads the partition's run, so it goes first.
SIGNOFF_JOBS=$THREADS
for level in fcu_partition fcu_top; do
    step "$level signoff" signoff_level "$level"
    tail -3 "build/checks/${level}_signoff.txt"
done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The top's checks read the finishing ECO's database, which is the one
# delivered.
partition_netlist=build/signoff/fcu_partition/layout/final.v
top_netlist=build/signoff/fcu_top/layout/final.v
top_odb=build/fcu_top_finish/eco.odb
top_spef=build/fcu_top_finish/eco.spef

step "scan shift fcu_partition" scripts/scan_shift.sh fcu_partition
step "scan shift fcu_top" scripts/scan_shift.sh fcu_top --odb "$top_odb" \
    --chains build/fcu_top/reports/scan_chains.txt
step "reset check fcu_partition" scripts/reset_check.sh fcu_partition --netlist "$partition_netlist"
step "reset check fcu_top" scripts/reset_check.sh fcu_top --netlist "$top_netlist" --netlist "$partition_netlist"
step "flat timing" scripts/flat_timing.sh --top "$top_odb" --top-spef "$top_spef"
step "clock hierarchy" scripts/clock_hierarchy.sh --top "$top_odb" --top-spef "$top_spef"
step "ir share" python3 scripts/ir_share.py --top build/signoff/fcu_top/report.json
step "floorplan fcu_partition" scripts/check_floorplan.sh fcu_partition build/fcu_partition/eco.odb
step "floorplan fcu_top" scripts/check_floorplan.sh fcu_top "$top_odb"
step "vt census fcu_partition" python3 scripts/vt_census.py --level fcu_partition \
    --netlist "$partition_netlist" --gds build/fcu_partition/eco.gds
step "vt census fcu_top" python3 scripts/vt_census.py --level fcu_top --block fcu_partition \
    --netlist "$top_netlist" --gds build/fcu_top_finish/final.gds

summary
