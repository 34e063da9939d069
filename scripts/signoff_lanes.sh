#!/usr/bin/env bash
# ============================================================================
# signoff_lanes.sh
# Both levels' builds and sign-off steps, side by side
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
steps=$SIGNOFF_STEPS_DIR
submake=${SUBMAKE:-make}
rm -rf "$steps"
mkdir -p "$steps"

# ---------------------------------------------------------------- steps

# Runs one make target in a make of its own, with its own log, and writes
# its result. A step whose needed step did not pass is not run, because its
# make would only build that level again.
step() {
    local name=$1 needs=$2
    shift 2
    local need
    for need in $needs; do
        if [ "$(cat "$steps/$need.result" 2>/dev/null)" != passed ]; then
            echo "not run, $need did not pass" > "$steps/$name.result"
            return
        fi
    done

    local start end
    start=$(date +%s)
    echo "$(date '+%F %T')  start  $name: make $*"
    $submake --no-print-directory "$@" > "$steps/$name.log" 2>&1
    local status=$?
    end=$(date +%s)
    if [ "$status" -eq 0 ]; then
        echo passed > "$steps/$name.result"
    else
        echo "failed, exit $status" > "$steps/$name.result"
    fi
    echo "$((end - start))" > "$steps/$name.seconds"
    echo "$(date '+%F %T')  end    $name: $(cat "$steps/$name.result")"
}

routed="SCAN_FROM=routed FLAT_FROM=routed CHECK_STAGE=final"
shares="SHARES_ODBS=$BUILD/heron_slice/final.odb $BUILD/heron_pxc/final.odb"
checks="sram-enables fourstate scan-shift flat-timing clock-tree cell-shares check-floorplan power"

# ---------------------------------------------------------------- lanes

# The slice alone first, since everything else reads it.
step build-slice "" slice THREADS="$SLICE_BUILD_THREADS"

# The top's build beside the slice's sign-off run.
step build-top build-slice top THREADS="$TOP_BUILD_THREADS" &
top_build=$!
step signoff-slice build-slice signoff-slice SIGNOFF_JOBS="$SLICE_SIGNOFF_JOBS" THREADS="$SLICE_SIGNOFF_JOBS" &
slice_signoff=$!

# The top's sign-off run once the top is built, and the project's checks
# of both levels once the slice's run has freed its cores. The reset and
# SRAM enable checks read the netlist and RTL alone.
wait $top_build
step signoff-top build-top signoff-top SIGNOFF_JOBS="$TOP_SIGNOFF_JOBS" THREADS="$TOP_SIGNOFF_JOBS" &
top_signoff=$!

wait $slice_signoff
for check in $checks; do
    case $check in
        sram-enables|fourstate) needs="" ;;
        *)                      needs=build-top ;;
    esac
    step "$check" "$needs" "$check" THREADS="$CHECK_THREADS" $routed "$shares"
done
wait $top_signoff

# ---------------------------------------------------------------- summary

for name in build-slice build-top signoff-slice signoff-top $checks; do
    printf "%-16s %8s  %s\n" "$name" "$(cat "$steps/$name.seconds" 2>/dev/null || echo --)" \
        "$(cat "$steps/$name.result" 2>/dev/null || echo "no result")"
done > "$steps/summary.txt"

echo
printf "%-16s %8s  %s\n" step seconds result
cat "$steps/summary.txt"
failed=$(awk '$3 != "passed" { print $1 }' "$steps/summary.txt" | paste -sd ' ')
if [ -n "$failed" ]; then
    echo "signoff: steps that did not pass: $failed"
    exit 1
fi
echo "signoff: every step passed"
