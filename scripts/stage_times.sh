#!/usr/bin/env bash
# ============================================================================
# stage_times.sh
# Table of the latest wall time of each stage
# ============================================================================
set -uo pipefail

# Arguments are level folders. Each stage's last record is shown, in the
# order in which the stages first ran.
printf "%-12s %-12s %-19s  %-19s  %7s  %7s  %3s  %s\n" \
    level stage start end seconds h:mm threads result
for level in "$@"; do
    times=$level/logs/stage_times.txt
    if [ ! -f "$times" ]; then
        printf "%-12s %s\n" "$(basename "$level")" "no stage has run"
        continue
    fi
    awk '
        !($2 in last) { order[++count] = $2 }
        { last[$2] = $0; seconds[$2] = $7 }
        END {
            for (i = 1; i <= count; i++) {
                split(last[order[i]], field, " ")
                printf "%-12s %-12s %s %s  %s %s  %7d  %4d:%02d  %3s  %s\n", field[1], field[2],
                    field[3], field[4], field[5], field[6], field[7],
                    field[7] / 3600, (field[7] % 3600) / 60, field[8], field[9]
                total += field[7]
            }
            printf "%-12s %-12s %-19s  %-19s  %7d  %4d:%02d\n", field[1], "total", "", "", total,
                total / 3600, (total % 3600) / 60
        }' "$times"
done
