#!/usr/bin/env bash
# ============================================================================
# stage.sh
# Runs one flow stage and records its wall time
# ============================================================================
set -uo pipefail

# The first argument is the stage's digest, the rest the tool's command.
digest=$1
shift
stage=$(basename "$digest" .sha256)
level=$(dirname "$digest")
times=$level/logs/stage_times.txt
mkdir -p "$level/logs"

# The stage's record of success goes first and comes back, as the digest
# that the stage started from with that digest's date, only when the stage
# ends well. A stage that fails or is killed is thus redone by the next
# make, and so is one whose scripts were edited while it ran.
done_file=${digest%.sha256}.done
rm -f "$done_file"
cp -p "$digest" "$done_file.running" || exit 1

start=$(date +%s)
"$@"
status=$?
end=$(date +%s)

if [ "$status" -eq 0 ]; then
    result=done
else
    result=failed
fi
printf "%-12s %-12s %s  %s  %7d  %3s  %s\n" "$(basename "$level")" "$stage" \
    "$(date -d @"$start" '+%F %T')" "$(date -d @"$end" '+%F %T')" \
    $((end - start)) "${THREADS:--}" "$result" >> "$times"

if [ "$status" -eq 0 ]; then
    mv -f "$done_file.running" "$done_file"
else
    rm -f "$done_file.running"
fi
exit "$status"
