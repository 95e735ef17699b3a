#!/bin/bash
# ============================================================================
# reset_check.sh
# Four-state reset check in Icarus Verilog
# ============================================================================

set -u

usage() {
    echo "usage: scripts/reset_check.sh fcu_partition|fcu_top|fcu8_partition|fcu8_top [--rtl DIR] [--netlist FILE]... [--case FILE]..." >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
[ $# -gt 0 ] && shift

case "$level" in
    fcu_partition | fcu8_partition) scenarios="core" ;;
    fcu_top | fcu8_top)             scenarios="core fabric both" ;;
    *)                              usage ;;
esac
module=$(python3 "$root/scripts/levels.py" "$level" module) || usage
defines=$(python3 "$root/scripts/levels.py" "$level" defines) || usage

rtl_dir=$root/rtl
netlists=()
cases=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     [ $# -ge 2 ] || usage; rtl_dir=$(cd "$2" && pwd) || usage; shift 2 ;;
        --netlist) [ $# -ge 2 ] || usage; netlists+=("$2"); shift 2 ;;
        --case)    [ $# -ge 2 ] || usage; cases+=("$2"); shift 2 ;;
        *)         usage ;;
    esac
done

fail() {
    echo "$*"
    echo "RESET CHECK FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
model_dir=${FLOW_HOME:-}/platforms/asap7/verilog
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit models cannot be found"
[ -f "$model_dir/fakeram_256x64.v" ] || fail "no SRAM model at $model_dir/fakeram_256x64.v"

work=${RESET_CHECK_DIR:-$root/build/checks/reset/$level}
mkdir -p "$work"
rm -f "$work"/reset_check.vvp "$work"/compile.log "$work"/core.log "$work"/fabric.log "$work"/both.log

# Icarus rejects the edge-sensitive full path in the SRAM model's specify
# block, so a copy without it is compiled. Timing is not simulated anyway.
sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$model_dir/fakeram_256x64.v" \
    > "$work/fakeram_256x64.v"

sources=("$root/tb/fcu_reset_check_tb.sv" "$work/fakeram_256x64.v")
if [ ${#netlists[@]} -eq 0 ]; then
    [ -f "$rtl_dir/fcu_pkg.sv" ] || fail "no fcu_pkg.sv in $rtl_dir"
    sources+=("$rtl_dir/fcu_pkg.sv")
    for file in "$rtl_dir"/*.sv; do
        [ "$file" = "$rtl_dir/fcu_pkg.sv" ] || sources+=("$file")
    done
    sources+=("$model_dir/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
    # The kit ships Verilog models of its RVT cells only. An LVT cell has the
    # function of its RVT twin, so a copy of each netlist names the twins.
    index=0
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || fail "no netlist $file"
        index=$((index + 1))
        sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$file" > "$work/netlist_$index.v"
        sources+=("$work/netlist_$index.v")
    done
    for group in AO INVBUF OA SIMPLE SEQ; do
        model=$(ls "$model_dir"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
        [ -n "$model" ] || fail "no $group cell model under $model_dir/stdcell"
        sources+=("$model")
    done
fi

# The RTL is sized by the level's defines. A netlist carries its sizing.
sizing=()
for define in $defines; do
    sizing+=(-D "$define")
done

roots=(-s fcu_reset_check_tb)
for file in "${cases[@]}"; do
    [ -f "$file" ] || fail "no case file $file"
    name=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$file" | head -1)
    [ -n "$name" ] || fail "no module in case file $file"
    sources+=("$file")
    roots+=(-s "$name")
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# The kit's cell models draw "sorry" and timing-check notes that do not stop
# the build; only the exit status decides.
if ! iverilog -g2012 -o "$work/reset_check.vvp" "${sizing[@]}" "${roots[@]}" \
        -P "fcu_reset_check_tb.LEVEL=\"$module\"" "${sources[@]}" \
        > "$work/compile.log" 2>&1; then
    grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge-sensitive path' \
            -e 'constant selects in always_\* processes' -e 'unique/unique0 qualities' \
            "$work/compile.log" | sort -u | head -40
    fail "iverilog could not build $level (log in $work/compile.log)"
fi

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
status=0
for scenario in $scenarios; do
    log=$work/$scenario.log
    timeout 300 vvp -n "$work/reset_check.vvp" +scenario="$scenario" > "$log" 2>&1
    verdict=$(sed -n "s/^SCENARIO $scenario \(PASS\|FAIL\)$/\1/p" "$log")
    case "$verdict" in
        PASS)
            printf "%-8s PASS\n" "$scenario"
            ;;
        FAIL)
            printf "%-8s FAIL\n" "$scenario"
            sed -n "s/^UNKNOWN $scenario \([^ ]*\) at \(.*\)$/  \1 unknown from \2/p" "$log"
            status=1
            ;;
        *)
            printf "%-8s FAIL  simulation gave no verdict (log in %s)\n" "$scenario" "$log"
            tail -5 "$log"
            status=1
            ;;
    esac
done

if [ $status -eq 0 ]; then
    echo "RESET CHECK PASS"
else
    echo "RESET CHECK FAIL"
fi
exit $status
