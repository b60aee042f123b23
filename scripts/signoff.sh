#!/bin/bash
# Whole sign-off: the layout from the committed sources, the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."
eco_out=build/signoff/partridge_eco
out=build/signoff/partridge_scan
log_dir=build/signoff/logs
final=build/flow/results/ihp-sg13g2/partridge/scan
netlist=build/sim/scan.v
jobs=${SIGNOFF_JOBS:-6}
mkdir -p "$log_dir"
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local log=$log_dir/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 25 "$log"
    fi
}

# Layout: release 1.1's routed database from the sources, release 1.2's ECO on
# it, and release 1.3's ECO on that
step layout make gds
step eco make eco
step scan-eco make scan-eco
step netlist make "$netlist"

# Sign-off command on release 1.3 and, under the same constraints, on release
# 1.2, side by side. Each step passes only with the PASS verdict (OPEN also
# exits 0).
command() {
    signoff run "$1" -j "$jobs" --out "$2" ${SIGNOFF_ARGS:-} > "$3" 2>&1
    grep -q '^SIGNOFF PASS' "$3"
}
command signoff/partridge_scan.toml "$out" "$log_dir/command.out" &
scan_command=$!
command signoff/partridge_eco.toml "$eco_out" "$log_dir/command_eco.out" &
eco_command=$!
step command wait $scan_command
step command-eco wait $eco_command
grep -h '^SIGNOFF' "$log_dir/command.out" "$log_dir/command_eco.out"

# Hand-off views of release 1.3, read back against its sign-off figures
step views make views VIEWS_RESULTS=$final VIEWS_SIGNOFF=$out

# Own checks on the RTL, release 1.3's layout and its netlist
step scan-enable-timing make scan-enable-timing SCAN_TIMING_SPEF_DIR=$out/parasitics
step port-compare make port-compare
step clock-report make clock-report CLOCK_DEF=$final/6_final.def
step utilization make utilization UTILIZATION_DEF=$final/6_final.def
step signal-layers make signal-layers UTILIZATION_DEF=$final/6_final.def
step topmetal-spacing make topmetal-spacing TOPMETAL_LAYOUT=$final/6_final.gds
step scan-sim make scan-sim NETLIST_SIM=$netlist
step entry-sim make entry-sim NETLIST_SIM=$netlist
step bist-sim make bist-sim NETLIST_SIM=$netlist
step xsim make xsim NETLIST_SIM=$netlist
step power-table make power-table POWER_NETLIST=$netlist POWER_SPEF=$out/parasitics/typ_1p20V_25C.spef
step ir-maps make ir-maps IR_DIR=$out/ir IR_DEF=$final/6_final.def
step ir-record make ir-record IR_DIR=$out/ir IR_DEF=$final/6_final.def
step em-check make em-check IR_DIR=$out/ir IR_DEF=$final/6_final.def
step pad-open make pad-open IR_DIR=$out/ir IR_DEF=$final/6_final.def PAD_OPEN_BONDED=build/measure/ir_scaled
step port-delays make port-delays PORT_DEF=$final/6_final.def PORT_SPEF_DIR=$out/parasitics
step gate-picture make gate-picture GATES_DEF=$final/6_final.def GATES_NETLIST=$netlist

# Each own check once on a bad input
step clock-report-fails make clock-report-fails
step floorplan-fails make check-fails
step sim-fails make sim-fails NETLIST_SIM=$netlist
step measure-fails make measure-fails POWER_NETLIST=$netlist IR_DIR=$out/ir IR_DEF=$final/6_final.def \
    UTILIZATION_DEF=$final/6_final.def GATES_NETLIST=$netlist GATES_DEF=$final/6_final.def \
    TOPMETAL_LAYOUT=$final/6_final.gds
step pad-open-fails make pad-open-fails IR_DIR=$out/ir IR_DEF=$final/6_final.def PAD_OPEN_BONDED=build/measure/ir_scaled
step port-delays-fails make port-delays-fails PORT_DEF=$final/6_final.def PORT_SPEF_DIR=$out/parasitics
step views-fails make views-fails VIEWS_RESULTS=$final VIEWS_SIGNOFF=$out
step port-compare-fails make port-compare-fails
step scan-enable-timing-fails make scan-enable-timing-fails SCAN_TIMING_SPEF_DIR=$out/parasitics \
    SCAN_TIMING_OLD_SPEF_DIR=$eco_out/parasitics

grep -h '^SIGNOFF' $log_dir/command.out $log_dir/command_eco.out 2>/dev/null
echo "signoff: $passed passed, $failed failed${missed[*]:+ (${missed[*]})}"
[ "$failed" -eq 0 ]
