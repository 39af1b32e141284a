#!/usr/bin/env bash
# Four-state reset check in Icarus on the RTL (default) or on a netlist: check_xprop.sh [netlist.v]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

if [ $# -ge 1 ]; then
    design="$1"
else
    design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$out/xprop.vvp" -s xprop_tb $design $models tests/xprop/xprop_tb.sv \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XPROP FAIL: compile"; exit 1; }
vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log" | grep XPROP | tail -12
grep -q "^XPROP PASS" "$out/run.log"
