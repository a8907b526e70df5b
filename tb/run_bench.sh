#!/bin/bash
# Builds the testbench with Verilator and runs it from the project root, as sign-off does.
#   tb/run_bench.sh [RUN ...]      every run, or the ones named
# Extra plusargs for every run can be given in PLUSARGS, and another build folder in BENCH_OUT.
# BENCH_MAC_UNITS=N builds the design with N MAC units, and BENCH_CASES names the folder of case files
# written for it (model/gen_cases.py --mac-units N --out DIR).
set -u
cd "$(dirname "$0")/.."

RUNS=(workload latency reset_adc reset_ring reset_both watchdog ring holdoff power delay blanking saturation)
if [ $# -gt 0 ]; then
    RUNS=("$@")
fi
OUT=${BENCH_OUT:-build/verif}
CASES=${BENCH_CASES:-tests/cases}
mkdir -p "$OUT"

SIZE=()
if [ -n "${BENCH_MAC_UNITS:-}" ]; then
    SIZE=(-GMAC_UNITS="$BENCH_MAC_UNITS" +define+BENCH_SETS_MAC_UNITS)
fi

# FILE LIST
ls rtl/*.v tb/models/*.v > "$OUT/files.f"
echo tb/rfpm_tb.sv >> "$OUT/files.f"

# BUILD
verilator --binary --timing -Wno-fatal -j 4 --top-module rfpm_tb -f "$OUT/files.f" "${SIZE[@]}" \
    --Mdir "$OUT/obj_bench" -o Vrfpm_tb > "$OUT/build.log" 2>&1 || {
    grep -E "%Error" "$OUT/build.log" | head -20
    echo "build failed, see $OUT/build.log"
    exit 1
}

# RUNS
failed=0
for run in "${RUNS[@]}"; do
    log="$OUT/verilator-$run.log"
    start=$(date +%s.%N)
    "$OUT/obj_bench/Vrfpm_tb" +test="$run" +cases="$CASES" ${PLUSARGS:-} +period_ns=12.5 > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -1)
    [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
    printf "%-12s %6.2f s  %s\n" "$run" "$seconds" "${verdict:-no verdict}"
    grep -E "^FIGURE " "$log"
done
exit $((failed > 0))
