#!/bin/sh
# ============================================================================
# stage.sh
# Run a flow stage when its inputs' content changed
# ============================================================================

set -eu

stamp=
log=
outputs=
inputs=
while [ $# -gt 0 ]; do
    case "$1" in
        --stamp)  stamp=$2; shift 2 ;;
        --log)    log=$2; shift 2 ;;
        --output) outputs="$outputs $2"; shift 2 ;;
        --input)  inputs="$inputs $2"; shift 2 ;;
        --)       shift; break ;;
        *)        echo "stage: unknown option $1" >&2; exit 2 ;;
    esac
done
[ -n "$stamp" ] && [ -n "$log" ] && [ $# -gt 0 ] || { echo "stage: usage error" >&2; exit 2; }

# Content hash
# The stamp holds a sha256 over the names and contents of the inputs. File
# dates play no part, so a restored build folder is reused as it stands.
for path in $inputs; do
    [ -f "$path" ] || { echo "stage: missing input $path" >&2; exit 1; }
done
hash=$(for path in $inputs; do
           printf '%s ' "$path"
           sha256sum <"$path" | cut -d' ' -f1
       done | sha256sum | cut -d' ' -f1)

# Up-to-date check
fresh=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || fresh=0
for path in $outputs; do
    [ -e "$path" ] || fresh=0
done
if [ "$fresh" -eq 1 ]; then
    echo "stage: $(basename "$stamp" .sha256) unchanged"
    exit 0
fi

# Run
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
echo "stage: $(basename "$stamp" .sha256) running, log in $log"
start=$(date +%s)
if ! "$@" >"$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "stage: $(basename "$stamp" .sha256) failed, see $log" >&2
    exit 1
fi
for path in $outputs; do
    [ -e "$path" ] || { echo "stage: $path was not written, see $log" >&2; exit 1; }
done
echo "$hash" >"$stamp"
echo "stage: $(basename "$stamp" .sha256) done in $(( $(date +%s) - start )) s"
