#!/bin/bash
# Resets during gamma and position writes, Icarus on the RTL with the kit's cell, pad and SRAM models
set -euo pipefail
out=${1:-build/reset_write}
rtl=${RTL_DIR:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

iverilog -g2012 -DFUNCTIONAL -o "$out/reset_write.vvp" -s reset_write_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$rtl"/*.v tests/reset_write/reset_write_tb.v > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

vvp -n "$out/reset_write.vvp" | tee "$out/run.log"
grep -q "^RESET-WRITE PASS" "$out/run.log"
