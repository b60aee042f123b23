#!/bin/bash
# Builds partridge_internal_tb with the kit's models in Verilator and runs it on the RTL
set -u
cd "$(dirname "$0")/.."
out=${1:-build/internal}
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module partridge_internal_tb --Mdir "$out/obj" -j 4 \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    $rtl tb/hit_link.sv tb/spi_master.sv tb/partridge_tb.sv tb/partridge_internal_tb.sv \
    > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

# Faults in bank X0, FIFO X and peak list Y for BIST, and the macro monitors on the directed case
failed=0
for run in "+test=directed" "+test=bist +bist_fail=901"; do
    log="$out/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
    "$out/obj/Vpartridge_internal_tb" $run > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "PASS $run"
    else
        echo "FAIL $run (exit $status, log $log)"
        grep 'BENCH FAIL' "$log"
        failed=1
    fi
done
exit $failed
