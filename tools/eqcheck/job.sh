#!/bin/sh
# eqcheck jobs:
#   job.sh rtl FINDINGS THREADS   synthesized netlist against the RTL
#   job.sh placed THREADS         placed netlist against the synthesized one
#   job.sh pads                   pad models for the placed job
set -eu

kind=$1
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
io_lib=$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
sram_libs="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

libraries() {
    echo "liberty_files:"
    for lib in "$@" $sram_libs; do
        echo "  - '$lib'"
    done
}

tail_keys() {
    cat <<JOB
threads: $1
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
}

case $kind in
rtl)
    findings=$2
    threads=$3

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
JOB
    libraries "$stdcell_lib" "$io_lib"
    cat <<JOB
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'hit_clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
JOB
    tail_keys "$threads"
    ;;

placed)
    threads=$2

    # The IO library's pads are boxes to eqcheck, so a constant on the scan_en
    # or test_mode port would stop at its pad and the scan flops and scan output
    # muxes would run in every mode. Here the pads are read through in/pads.v,
    # the library's own functions, and the IO library is left out.
    # no_guess stops the run at a pad type that the models lack.
    # constants: the claim is for functional mode, test_mode = scan_en = 0.
    # control_rule: off: the chains are stitched across clock domains, and the
    # rule counts their scan inputs as new readers of those domains, which
    # scan_en = 0 holds off. The three clocks need it too.
    cat <<JOB
input_paths:
  - ['in/partridge.v', 'in/reference.v.boxes', 'in/pads.v']
  - ['in/placed.v', 'in/reference.v.boxes', 'in/pads.v']
verilog_design1_top: 'partridge'
verilog_design2_top: 'partridge'
JOB
    libraries "$stdcell_lib"
    cat <<JOB
mode: strict
golden_x: free
coarse_cells: false
no_guess: true
clock: ['core_clk', 'hit_clk', 'spi_sclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
JOB
    tail_keys "$threads"
    ;;

pads)
    # As in the IO library: p2c = pad, pad = c2p. Supply pads have no signal pins.
    cat <<'PADS'
module sg13g2_IOPadIn (pad, p2c);
  input pad;
  output p2c;
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (c2p, pad);
  input c2p;
  output pad;
  assign pad = c2p;
endmodule

(* blackbox *) module sg13g2_IOPadVdd (); endmodule
(* blackbox *) module sg13g2_IOPadVss (); endmodule
(* blackbox *) module sg13g2_IOPadIOVdd (); endmodule
(* blackbox *) module sg13g2_IOPadIOVss (); endmodule
PADS
    ;;

*)
    echo "job.sh: unknown job $kind" >&2
    exit 1
    ;;
esac
