#!/bin/bash
# Icarus run of the sparse bench on the RTL with the kit's cell, pad and SRAM models
set -euo pipefail
out=${1:-build/sparse}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

iverilog -g2012 -DFUNCTIONAL -o "$out/sparse.vvp" -s comal_odc_sparse_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    rtl/*.v tests/sparse/sparse_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# The last line must be the pass, with no failure before it
status=0
timeout 600 vvp -n "$out/sparse.vvp" +test=sparse +period_ns=8.333 > "$out/run.log" 2>&1 || status=$?
grep -E "^(case|FIGURE|BENCH)" "$out/run.log" || true
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$out/run.log" || [ "$(grep -v '\$finish called' "$out/run.log" | tail -1)" != "BENCH PASS" ]; then
    echo "sparse: FAIL, see $out/run.log"
    exit 1
fi
echo "sparse: PASS"
