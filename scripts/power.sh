#!/usr/bin/env bash
# ============================================================================
# power.sh
# Gate-level workload power in three phase windows
# ============================================================================
set -uo pipefail

# Called by make power with the harness, netlists, optional SPEF files,
# an optional windows file and the output folder in the environment.
cd "$(dirname "$0")/.."
out=$POWER_DIR
threads=${THREADS:-3}
period_ps=1000
mkdir -p "$out"

fail() {
    echo "FAIL  $1"
    echo "power: failed"
    exit 1
}

# ---------------------------------------------------------------- workload run

# Every run starts the netlist's flops from one fixed random state, so the
# window dumps repeat the run that gave the windows. From all zeros the
# kit's inverting flops would start at one and open the ports before reset.
start_state="+verilator+rand+reset+2 +verilator+seed+1"

# The whole run on the netlist gives its bench verdict, the SRAM trace and,
# unless a windows file is given, the phase windows.
start=$SECONDS
"$HARNESS" +test=workload $start_state +trace="$out/workload.trace" +period_ns=1 > "$out/workload.log" 2>&1
grep -q "^BENCH PASS$" "$out/workload.log" || fail "workload run on the netlist, see $out/workload.log"
echo "workload run on the netlist: BENCH PASS, $((SECONDS - start)) s"

windows=${POWER_WINDOWS:-$out/workload.log}
declare -A window
for phase in full quarter idle; do
    for edge in start end; do
        value=$(sed -n "s/^FIGURE ${phase}_${edge}_ns \([0-9]*\)$/\1/p" "$windows" | tail -1)
        [ -n "$value" ] || fail "no ${phase}_${edge}_ns in $windows"
        window[$phase,$edge]=$value
    done
    echo "window $phase: ${window[$phase,start]} to ${window[$phase,end]} ns"
done

# ---------------------------------------------------------------- window dumps

start=$SECONDS
pids=()
for phase in full quarter idle; do
    "$HARNESS" +test=workload $start_state +period_ns=1 +vcd="$out/$phase.vcd" \
        +vcd_from_ns=${window[$phase,start]} +vcd_to_ns=${window[$phase,end]} > "$out/$phase.sim.log" 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -ge "$threads" ]; then
        wait "${pids[0]}"
        pids=("${pids[@]:1}")
    fi
done
wait
for phase in full quarter idle; do
    grep -q "^HARNESS WINDOW " "$out/$phase.sim.log" || fail "$phase window dump, see $out/$phase.sim.log"
done
echo "window dumps: $((SECONDS - start)) s, $(du -ch "$out"/{full,quarter,idle}.vcd | tail -1 | cut -f1)"

# ---------------------------------------------------------------- power

start=$SECONDS
pids=()
for phase in full quarter idle; do
    rm -f "$out/$phase.power"
    PHASE=$phase RESULT="$out/$phase.power" VCD="$out/$phase.vcd" \
        FROM_NS=${window[$phase,start]} TO_NS=${window[$phase,end]} \
        sta -no_init -no_splash -exit scripts/power/power.tcl > "$out/$phase.sta.log" 2>&1 &
    pids+=($!)
    if [ ${#pids[@]} -ge "$threads" ]; then
        wait "${pids[0]}"
        pids=("${pids[@]:1}")
    fi
done
wait
echo "power analysis: $((SECONDS - start)) s"

tclsh scripts/power/power_report.tcl $period_ps "$out/workload.trace" "$out" | tee "$out/report.txt"
