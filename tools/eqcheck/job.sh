#!/bin/sh
# eqcheck job for the synthesized netlist against the RTL: job.sh FINDINGS THREADS
set -eu

findings=$1
threads=$2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# An x, an undriven net or a full or parallel case in the RTL may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    golden_x=dont_care
fi

cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/partridge.v', 'in/reference.v.boxes']
verilog_design1_top: 'partridge'
verilog_design2_top: 'partridge'
liberty_files:
  - '$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'
  - '$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib'
  - '$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib'
  - '$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib'
  - '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib'
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'hit_clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
