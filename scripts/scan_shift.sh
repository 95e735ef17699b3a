#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of every chain
# ============================================================================

set -u

usage() {
    echo "usage: scripts/scan_shift.sh fcu_partition|fcu_top|fcu8_partition|fcu8_top [--odb FILE] [--chains FILE]" >&2
    echo "           [--partition-odb FILE] [--partition-chains FILE]" >&2
    echo "           [--netlist FILE] [--partition-netlist FILE] [--cycles N] [--full]" >&2
    echo "           [--chain-count N] [--partition-chain-count N] [--partition-count N] [--chain-limit N]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}
level=${1:-}
[ $# -gt 0 ] && shift
case "$level" in
    fcu_partition|fcu8_partition) chain_count=8 ;;
    fcu_top|fcu8_top)             chain_count=4 ;;
    *)                            usage ;;
esac
module=$($python "$root/scripts/levels.py" "$level" module) || usage
partition_level=$($python "$root/scripts/levels.py" "$level" partition_level) || usage
partition_count=$($python "$root/scripts/levels.py" "$level" partitions) || usage
partition_chain_count=8
chain_limit=800

odb=
chains=
netlist=
partition_odb=
partition_chains=
partition_netlist=
options=()
while [ $# -gt 0 ]; do
    case "$1" in
        --odb)               [ $# -ge 2 ] || usage; odb=$2; shift 2 ;;
        --chains)            [ $# -ge 2 ] || usage; chains=$2; shift 2 ;;
        --netlist)           [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
        --partition-odb)     [ $# -ge 2 ] || usage; partition_odb=$2; shift 2 ;;
        --partition-chains)  [ $# -ge 2 ] || usage; partition_chains=$2; shift 2 ;;
        --partition-netlist) [ $# -ge 2 ] || usage; partition_netlist=$2; shift 2 ;;
        --cycles)            [ $# -ge 2 ] || usage; options+=(--cycles "$2"); shift 2 ;;
        --full)              options+=(--full); shift ;;
        --chain-count)           [ $# -ge 2 ] || usage; chain_count=$2; shift 2 ;;
        --partition-chain-count) [ $# -ge 2 ] || usage; partition_chain_count=$2; shift 2 ;;
        --partition-count)       [ $# -ge 2 ] || usage; partition_count=$2; shift 2 ;;
        --chain-limit)           [ $# -ge 2 ] || usage; chain_limit=$2; shift 2 ;;
        *)                   usage ;;
    esac
done

fail() {
    echo "$*"
    echo "SCAN SHIFT FAIL"
    exit 1
}

start=$SECONDS
work=${SCAN_SHIFT_DIR:-$root/build/checks/scan_shift/$level}
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
rm -f "$work"/{inputs.txt,level.odb,level.v,partition.odb,partition.v,level_chains.txt} \
      "$work"/{partition_chains.txt,netlist.v,bench.sv,stimulus.mem,chains.json,shift.txt} \
      "$work"/{shift.vvp,models.v,prepare.log,compile.log,simulate.log} "$work"/*.export.log

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The flow may rewrite its databases during the run, so each one is copied
# together with its chain report before anything is read.
take() {
    local source=$1 name=$2
    [ -f "$source" ] || fail "missing input $source"
    cp "$source" "$work/$name" || fail "cannot copy $source"
    printf "%-22s %s  %s\n" "$name" "$(sha256sum < "$work/$name" | cut -c1-16)" "$source" \
        | tee -a "$work/inputs.txt"
}

build_dir=$root/build/$level
if [ -z "$netlist" ]; then
    # The signed-off databases: each level's ECO on its routed database
    if [ -z "$odb" ]; then
        odb=$build_dir/eco.odb
    fi
    take "$odb" level.odb
else
    take "$netlist" level.v
fi
take "${chains:-$build_dir/reports/scan_chains.txt}" level_chains.txt

if [ -n "$partition_level" ]; then
    if [ -z "$partition_netlist" ]; then
        take "${partition_odb:-$root/build/$partition_level/eco.odb}" partition.odb
    else
        take "$partition_netlist" partition.v
    fi
    take "${partition_chains:-$root/build/$partition_level/reports/scan_chains.txt}" partition_chains.txt
fi

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
for name in level partition; do
    [ -f "$work/$name.odb" ] || continue
    NETLIST_ODB=$work/$name.odb NETLIST_OUT=$work/$name.v \
        timeout 600 openroad -no_init -exit -threads 4 "$root/flow/lib/write_netlist.tcl" \
        > "$work/$name.export.log" 2>&1 || fail "openroad could not write the $name netlist (log in $work/$name.export.log)"
    [ -s "$work/$name.v" ] || fail "openroad wrote no $name netlist"
done

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
model_dir=${FLOW_HOME:-}/platforms/asap7/verilog
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit models cannot be found"
[ -f "$model_dir/fakeram_256x64.v" ] || fail "no SRAM model at $model_dir/fakeram_256x64.v"

models=("$model_dir/fakeram_256x64.v")
for group in AO INVBUF OA SIMPLE SEQ; do
    model=$(ls "$model_dir"/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
    [ -n "$model" ] || fail "no $group cell model under $model_dir/stdcell"
    models+=("$model")
done

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
prepare=(--level "$module" --netlist "$work/level.v" --chains "$work/level_chains.txt" --work "$work"
         --chain-count "$chain_count" --chain-limit "$chain_limit")
if [ -n "$partition_level" ]; then
    prepare+=(--partition-netlist "$work/partition.v" --partition-chains "$work/partition_chains.txt"
              --partition-count "$partition_count" --partition-chain-count "$partition_chain_count")
fi
for model in "${models[@]}"; do
    prepare+=(--model "$model")
done
$python "$root/scripts/scan_shift.py" prepare "${prepare[@]}" "${options[@]}" > "$work/prepare.log" 2>&1
status=$?
cat "$work/prepare.log"
[ $status -eq 0 ] || fail "bench could not be built"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
if ! iverilog -g2012 -o "$work/shift.vvp" -s fcu_scan_shift_tb \
        "$work/bench.sv" "$work/netlist.v" "$work/models.v" > "$work/compile.log" 2>&1; then
    sort -u "$work/compile.log" | head -20
    fail "iverilog could not build the bench (log in $work/compile.log)"
fi

(cd "$work" && timeout 1800 vvp -n shift.vvp > simulate.log 2>&1)
status=$?
[ $status -eq 0 ] || fail "simulation stopped with status $status (log in $work/simulate.log)"

$python "$root/scripts/scan_shift.py" judge --work "$work"
status=$?
echo "run time $((SECONDS - start)) s, files in $work"
if [ $status -eq 0 ]; then
    echo "SCAN SHIFT PASS"
else
    echo "SCAN SHIFT FAIL"
fi
exit $status
