#!/bin/bash
# ============================================================================
# check_floorplan.sh
# Floorplan check of one level in OpenROAD
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
case "$level" in
    fcu_partition | fcu_top | fcu8_partition | fcu8_top) ;;
    *)
        echo "usage: scripts/check_floorplan.sh fcu_partition|fcu_top|fcu8_partition|fcu8_top [ODB]" >&2
        exit 2
        ;;
esac

odb=${2:-$root/build/$level/placed.odb}
if [ ! -f "$odb" ]; then
    echo "FAIL  no placed database $odb: run the placement of $level first"
    echo "FLOORPLAN CHECK FAIL"
    exit 1
fi

partitions=$(python3 "$root/scripts/levels.py" "$level" partitions)
if [ -z "$partitions" ]; then
    echo "FAIL  no partition count for $level"
    echo "FLOORPLAN CHECK FAIL"
    exit 1
fi

export LEVEL=$level
export PARTITIONS=$partitions
export ODB=$odb
export SETUP=${SETUP:-$root/flow/$level/setup.tcl}
export KIT_DIR=${KIT_DIR:-$root/build/kit/asap7}

# OpenROAD can exit 0 after a Tcl error, so the verdict line decides.
output=$(timeout 600 openroad -no_init -exit -threads 1 "$root/scripts/check_floorplan.tcl" 2>&1)
status=$?
echo "$output" | grep -v -e '^OpenROAD ' -e '^Features included' -e '^This program is licensed' \
                         -e '^Components of this program' -e 'ORD-0030'
verdict=$(echo "$output" | tail -1)
if [ "$verdict" = "FLOORPLAN CHECK PASS" ] && [ $status -eq 0 ]; then
    exit 0
fi
if [ "$verdict" != "FLOORPLAN CHECK FAIL" ]; then
    echo "FAIL  the check stopped without a verdict (exit status $status)"
    echo "FLOORPLAN CHECK FAIL"
fi
exit 1
