#!/usr/bin/env bash
# ============================================================================
# views.sh
# Hand-off views of one level from its final stage
# ============================================================================
set -euo pipefail

level=$1
design=$2
views=$level/views

# The set is gathered beside views/ and put in its place whole, so that a
# failed copy never leaves a mixed set.
rm -rf "$views.new"
mkdir -p "$views.new"

cp "$level/final.gds"  "$views.new/$design.gds"
cp "$level/final.v"    "$views.new/$design.v"
cp "$level/final.spef" "$views.new/$design.spef"
cp "$level/$design.lef" "$views.new/$design.lef"
for corner in SS TT FF; do
    cp "$level/${design}_$corner.lib" "$views.new/${design}_$corner.lib"
done
for mode in func shift; do
    cp "$level/$design.$mode.sdc" "$views.new/$design.$mode.sdc"
done

rm -rf "$views"
mv "$views.new" "$views"
ls -l "$views"
