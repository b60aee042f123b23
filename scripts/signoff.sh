#!/bin/bash
# Whole sign-off: the layout from the committed sources, the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."
out=build/signoff/partridge
log_dir=build/signoff/logs
final=build/flow/results/ihp-sg13g2/partridge/base
netlist=build/sim/final.v
jobs=${SIGNOFF_JOBS:-8}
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

# Layout
step layout make gds
step netlist make "$netlist"

# Sign-off command, which passes only with its PASS verdict (OPEN also exits 0)
step command bash -c "signoff run signoff/partridge.toml -j $jobs --out $out ${SIGNOFF_ARGS:-} | tee $log_dir/command.out; \
    grep -q '^SIGNOFF PASS' $log_dir/command.out"

# Hand-off views, read back against the sign-off figures
step views make views

# Own checks on the RTL, the final layout and netlist
step port-compare make port-compare
step clock-report make clock-report
step utilization make utilization UTILIZATION_DEF=$final/6_final.def
step signal-layers make signal-layers UTILIZATION_DEF=$final/6_final.def
step topmetal-spacing make topmetal-spacing TOPMETAL_LAYOUT=$final/6_final.gds
step scan-sim make scan-sim NETLIST_SIM=$netlist
step bist-sim make bist-sim NETLIST_SIM=$netlist
step xsim make xsim NETLIST_SIM=$netlist
step power-table make power-table POWER_NETLIST=$netlist POWER_SPEF=$out/parasitics/typ_1p20V_25C.spef
step ir-maps make ir-maps IR_DIR=$out/ir
step ir-record make ir-record IR_DIR=$out/ir IR_DEF=$final/6_final.def
step gate-picture make gate-picture GATES_DEF=$final/6_final.def GATES_NETLIST=$netlist

# Each own check once on a bad input
step clock-report-fails make clock-report-fails
step floorplan-fails make check-fails
step sim-fails make sim-fails NETLIST_SIM=$netlist
step measure-fails make measure-fails POWER_NETLIST=$netlist
step views-fails make views-fails
step port-compare-fails make port-compare-fails

grep -h '^SIGNOFF' $log_dir/command.out 2>/dev/null
echo "signoff: $passed passed, $failed failed${missed[*]:+ (${missed[*]})}"
[ "$failed" -eq 0 ]
