#!/usr/bin/env bash
# Three-lane build on its model-compared runs: sim_lanes3.sh [program.hex ...]
set -euo pipefail
cd "$(dirname "$0")/.."

programs=("$@")
if [ ${#programs[@]} -eq 0 ]; then
    programs=(tests/cases/lanes3_short.hex tests/cases/lost_samples.hex tests/cases/enable_drop.hex
              tests/cases/position.hex tests/cases/strobe_held.hex)
fi
threads=${THREADS:-4}
out=build/lanes3
mkdir -p "$out"
rm -f "$out"/*.log

# Bench copy with the three-lane DUT
sed 's/^\([[:space:]]*\)cabimas_srv dut (/\1cabimas_srv #(.LANES(3)) dut (/' tb/cabimas_tb.sv > "$out/cabimas_tb.sv"
if ! grep -q '^[[:space:]]*cabimas_srv #(.LANES(3)) dut ($' "$out/cabimas_tb.sv"; then
    echo "LANES3 FAIL: no 'cabimas_srv dut (' line in tb/cabimas_tb.sv to set LANES on"
    exit 1
fi

# Build
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design=$(jq -r '.files[]' design.json)
if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module cabimas_tb +define+FUNCTIONAL $design \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" "$out/cabimas_tb.sv" -Mdir "$out/obj" \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "LANES3 FAIL: Verilator build, see $out/build.log"
    exit 1
fi

# Runs. A crash, a time-out or any line after BENCH PASS other than Verilator's own notices is a failure.
failed=0
for program in "${programs[@]}"; do
    log="$out/$(basename "$program" .hex).log"
    status=0
    timeout 300 "$out/obj/Vcabimas_tb" +verilator+quiet +case="$program" +period_ns=7.1428 > "$log" 2>&1 \
        || status=$?
    grep -E '^(BENCH|FIGURE)|%Error|Assertion' "$log" | tail -12 || true
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error' "$log"; then
        echo "LANES3 FAIL: $program (exit $status), see $log"
        failed=1
    else
        echo "LANES3 PASS: $program"
    fi
done
exit "$failed"
