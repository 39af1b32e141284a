#!/usr/bin/env bash
# Scan shift simulation of every chain: check_scan.sh DATABASE.odb [NETLIST.v]
# Chain lengths always come from the database. A netlist given as second argument is simulated in place of the one
# written from it.
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
    echo "usage: $0 DATABASE.odb [NETLIST.v]" >&2
    exit 2
fi
database=$1
if [ ! -f "$database" ]; then
    echo "SCAN FAIL: $database is missing"
    exit 1
fi
level=$(basename "$(dirname "$database")")
out=${SCAN_OUT:-build/scan/$level-$(basename "$database" .odb)}
threads=${THREADS:-4}
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/chains.svh" "$out/scan_sim"

# Chains and netlist from the database
SCAN_DB=$database SCAN_OUT=$out openroad -no_init -exit -threads 1 tests/scan/chains.tcl > "$out/chains.log" 2>&1 \
    || true
grep -E '^(chain|scan flops|links|SCAN)' "$out/chains.log" || true
if [ ! -f "$out/chains.svh" ]; then
    if ! grep -q '^SCAN FAIL' "$out/chains.log"; then
        grep -E 'ERROR|Error' "$out/chains.log" | head -5 || true
        echo "SCAN FAIL: chains could not be traced in $database"
    fi
    exit 1
fi
netlist=${2:-$out/netlist.v}

# Cell models from the slow Liberty, memories as empty shells
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
yosys -q -l "$out/models.log" -p "
    read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    write_verilog -noattr $out/cells.v
    design -reset
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    write_verilog -noattr -blackboxes $out/memories.v"

# Simulation
verilator --binary --timing -j "$threads" -O1 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_tb -Mdir "$out/obj" -o ../scan_sim -I"$out" \
    tests/scan/scan_tb.sv "$netlist" "$out/cells.v" "$out/memories.v" tests/scan/sg13g2_slgcp_1.v \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SCAN FAIL: simulation build"; exit 1; }
timeout 1200 "$out/scan_sim" > "$out/sim.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$out/sim.log" || tail -5 "$out/sim.log"
grep -q '^SCAN PASS' "$out/sim.log"
