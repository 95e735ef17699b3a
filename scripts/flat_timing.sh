#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing or clock check of both levels
# ============================================================================

set -u

usage() {
    cat >&2 <<'EOF'
usage: scripts/flat_timing.sh [--level fcu_top|fcu8_top] [--clocks] [--estimate] [--modes "func shift"]
           [--top ODB|V] [--top-spef SPEF] [--partition ODB|V] [--partition-spef SPEF]
           [--sdc SDC] [--partition-count N] [--work DIR]
exit status: 0 pass, 1 fail, 2 usage, 3 estimate (no failure, top without parasitics)
EOF
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)

level=fcu_top
check=timing
estimate=0
modes="func shift"
top=
top_spef=
partition=
partition_spef=
sdc=
partition_count=
work=
while [ $# -gt 0 ]; do
    case "$1" in
        --level)          [ $# -ge 2 ] || usage; level=$2; shift 2 ;;
        --clocks)         check=clocks; shift ;;
        --estimate)       estimate=1; shift ;;
        --modes)          [ $# -ge 2 ] || usage; modes=$2; shift 2 ;;
        --top)            [ $# -ge 2 ] || usage; top=$2; shift 2 ;;
        --top-spef)       [ $# -ge 2 ] || usage; top_spef=$2; shift 2 ;;
        --partition)      [ $# -ge 2 ] || usage; partition=$2; shift 2 ;;
        --partition-spef) [ $# -ge 2 ] || usage; partition_spef=$2; shift 2 ;;
        --sdc)            [ $# -ge 2 ] || usage; sdc=$2; shift 2 ;;
        --partition-count) [ $# -ge 2 ] || usage; partition_count=$2; shift 2 ;;
        --work)           [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
        *)                usage ;;
    esac
done

# Defaults follow the level: its own and its partition's ECO databases
case "$level" in
    fcu_top | fcu8_top) ;;
    *)                  usage ;;
esac
partition_level=$(python3 "$root/scripts/levels.py" "$level" partition_level) || usage
partition_count=${partition_count:-$(python3 "$root/scripts/levels.py" "$level" partitions)} || usage
top=${top:-$root/build/$level/eco.odb}
top_spef=${top_spef:-$root/build/$level/eco.spef}
partition=${partition:-$root/build/$partition_level/eco.odb}
partition_spef=${partition_spef:-$root/build/$partition_level/eco.spef}
sdc=${sdc:-$root/constraints/$level.sdc}

if [ "$check" = clocks ]; then
    title="CLOCK HIERARCHY"
    script=$root/scripts/clock_hierarchy.tcl
    sessions="func:ss"
    threads=4
else
    title="FLAT TIMING"
    script=$root/scripts/flat_timing.tcl
    sessions=
    for mode in $modes; do
        case "$mode" in
            func | shift) sessions="$sessions $mode:ss $mode:ff" ;;
            *)            usage ;;
        esac
    done
    [ -n "$sessions" ] || usage
    threads=1
fi
if [ "$level" = fcu_top ]; then
    work=${work:-$root/build/checks/flat_timing/$check}
else
    work=${work:-$root/build/checks/flat_timing/$level/$check}
fi
export KIT_DIR=${KIT_DIR:-$root/build/kit/asap7}

fail() {
    echo "FAIL  $*"
    echo "$title FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
describe() {
    if [ -f "$2" ]; then
        printf '  %-16s %s (%s, %s bytes)\n' "$1" "$2" "$(date -r "$2" '+%F %T')" "$(stat -c %s "$2")"
    else
        printf '  %-16s %s (missing)\n' "$1" "$2"
    fi
}

echo "Inputs"
printf '  %-16s %s, %s partition instances\n' "level" "$level" "$partition_count"
describe "top" "$top"
if [ $estimate -eq 1 ]; then
    printf '  %-16s none, --estimate times the top without parasitics\n' "top SPEF"
else
    describe "top SPEF" "$top_spef"
fi
describe "partition" "$partition"
describe "partition SPEF" "$partition_spef"
describe "constraints" "$sdc"
echo "  kit              $KIT_DIR"

for file in "$top" "$partition" "$partition_spef" "$sdc"; do
    [ -f "$file" ] || fail "no input $file"
done
if [ $estimate -eq 0 ] && [ ! -f "$top_spef" ]; then
    fail "no top SPEF $top_spef: the routed top is needed, or --estimate for a run without its parasitics"
fi

# The flow rewrites its outputs while it runs, so every session reads one
# snapshot of them.
mkdir -p "$work"
rm -rf "$work/inputs"
rm -f "$work"/*.log "$work"/*.rc "$work"/*.txt "$work"/write_*.tcl
mkdir -p "$work/inputs"

snapshot() {
    copied=$work/inputs/$1
    cp "$2" "$copied" || fail "cannot copy $2"
}

netlist() {
    case "$2" in
        *.v)   snapshot "$1.v" "$2"; return ;;
        *.odb) snapshot "$1.odb" "$2" ;;
        *)     fail "$2 is neither a netlist (.v) nor a database (.odb)" ;;
    esac
    # Physical-only masters have no timing view and are left out.
    cat > "$work/write_$1.tcl" <<'EOF'
read_db $::env(DATABASE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "NETLIST WRITTEN"
EOF
    local database=$copied
    copied=$work/inputs/$1.v
    DATABASE=$database NETLIST=$copied timeout 900 openroad -no_init -exit -threads 4 "$work/write_$1.tcl" \
        > "$work/write_$1.log" 2>&1
    grep -q '^NETLIST WRITTEN' "$work/write_$1.log" && [ -s "$copied" ] \
        || fail "no netlist written from $2, see $work/write_$1.log"
    rm -f "$database"
}

netlist top "$top"
top_netlist=$copied
netlist partition "$partition"
partition_netlist=$copied
snapshot partition.spef "$partition_spef"
partition_spef=$copied
snapshot constraints.sdc "$sdc"
sdc=$copied
if [ $estimate -eq 1 ]; then
    top_spef=
else
    snapshot top.spef "$top_spef"
    top_spef=$copied
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One corner and one mode a session, because the mean clock arrival of the
# SDC is wrong with several corners loaded and its port delays cannot be
# replaced within a session.
session_limit=3600
started=$SECONDS
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    (
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_WORK=$work FLAT_SDC=$sdc \
        FLAT_LEVEL=$level FLAT_PARTITIONS=$partition_count \
        FLAT_TOP_NETLIST=$top_netlist FLAT_PARTITION_NETLIST=$partition_netlist \
        FLAT_TOP_SPEF=$top_spef FLAT_PARTITION_SPEF=$partition_spef \
            timeout $session_limit sta -no_init -no_splash -exit -threads $threads "$script" \
            > "$work/${mode}_$corner.log" 2>&1
        echo $? > "$work/${mode}_$corner.rc"
    ) &
done
wait
elapsed=$((SECONDS - started))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# Kit Liberty puts timing groups on some output pins (1212), and the
# asynchronous clocks share no period (1010). Any other warning fails.
allowed='^Warning (1212|1010):'
failures=0
results=
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    log=$work/${mode}_$corner.log
    status=$(cat "$work/${mode}_$corner.rc" 2>/dev/null || echo none)
    echo
    echo "=== $mode at $corner"
    awk -v allowed="$allowed" '$0 ~ allowed { next }
        /^Warning/ { if (++shown > 10) next }
        { print }
        END { if (shown > 10) print "  (" shown - 10 " more warnings in the log)" }' "$log"
    if [ "$status" = 124 ]; then
        echo "FAIL  the session timed out after $session_limit s"
        failures=$((failures + 1))
    elif [ "$status" != 0 ]; then
        echo "FAIL  the session stopped with exit status $status"
        failures=$((failures + 1))
    fi
    result=$(grep '^RESULT ' "$log" | tail -1)
    if [ -z "$result" ]; then
        echo "FAIL  the session printed no result"
        failures=$((failures + 1))
    else
        results="$results$result"$'\n'
    fi
    warnings=$(grep '^Warning' "$log" | grep -Evc "$allowed")
    if [ "$warnings" -gt 0 ]; then
        echo "FAIL  $warnings warnings of OpenSTA, listed above"
        failures=$((failures + 1))
    fi
    failures=$((failures + $(grep -c '^FAIL  ' "$log")))
done

echo
if [ "$check" = timing ] && [ -n "$results" ]; then
    echo "Flat timing, 5% OCV$([ $estimate -eq 1 ] && echo ", estimate without the top's parasitics")"
    printf '  %-6s %-6s %-6s %10s %12s %10s\n' Mode Corner Check "WNS (ps)" "TNS (ps)" Violations
    while read -r _ mode corner kind worst total count _; do
        [ -n "$mode" ] && printf '  %-6s %-6s %-6s %10s %12s %10s\n' "$mode" "$corner" "$kind" "$worst" "$total" "$count"
    done <<< "$results"
fi
echo "Sessions took $elapsed s, logs in $work"

if [ $failures -gt 0 ]; then
    echo "$title FAIL"
    exit 1
fi
if [ $estimate -eq 1 ]; then
    echo "$title ESTIMATE"
    exit 3
fi
echo "$title PASS"
exit 0
