#!/bin/sh
# ============================================================================
# setup_kit.sh
# ASAP7 kit copy without the SLVT flavour
# ============================================================================

set -eu

source_kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_kit=${1:?usage: setup_kit.sh TARGET_DIR}

[ -d "$source_kit" ] || { echo "setup_kit: no kit at $source_kit" >&2; exit 1; }

rm -rf "$target_kit"
mkdir -p "$target_kit"

# Mirror folders, link files
(cd "$source_kit" && find . -type d) | while read -r folder; do
    mkdir -p "$target_kit/$folder"
done

removed=0
for path in $(cd "$source_kit" && find . \( -type f -o -type l \) | sort); do
    case "$path" in
        *_SL_* | *_SL.* | *SLVT*)
            echo "removed $path" >>"$target_kit/slvt_removed.txt"
            removed=$((removed + 1))
            continue
            ;;
    esac
    ln -s "$source_kit/${path#./}" "$target_kit/$path"
done

# Leftovers fail the setup
left=$(cd "$target_kit" && find . -name '*_SL_*' -o -name '*_SL.*' -o -name '*SLVT*' | grep -v slvt_removed.txt || true)
if [ -n "$left" ]; then
    echo "setup_kit: SLVT files left in $target_kit:" >&2
    echo "$left" >&2
    exit 1
fi
if [ "$removed" -eq 0 ]; then
    echo "setup_kit: no SLVT file found in $source_kit, which is unexpected" >&2
    exit 1
fi

echo "setup_kit: $target_kit ready, $removed SLVT files left out"
