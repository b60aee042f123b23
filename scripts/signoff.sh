#!/bin/bash
# Whole sign-off: release 2.0's layout from the committed sources, release 2.1's ECO on it and
# release 2.2's on that, the sign-off command on release 2.2's configurations, and the project's
# own checks on release 2.2's layout
set -u
cd "$(dirname "$0")/.."
out=build/signoff/partridge_restart
out_150=build/signoff/partridge_restart_150
log_dir=build/signoff/logs
final=build/flow/results/ihp-sg13g2/partridge/restart
netlist=build/sim/restart.v
bench=build/restart/src/tb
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

# Layout: release 2.0's 150 MHz flow from RTL to the routed database, the scan
# enable's delay chain and the GDS, then release 2.1's patched sources, their
# synthesis and the ECO, and release 2.2's on it
step layout make gds
step final make final
step mask-sources make mask-sources mask-synth
step mask-eco make mask-eco
step restart-sources make restart-sources restart-synth
step restart-eco make restart-eco
step netlist make "$netlist"
step restart-picture make restart-picture

# Sign-off command on release 2.2's configurations, side by side. Each step
# passes only with the PASS verdict (OPEN also exits 0). Releases 2.0 and 2.1
# keep the verdicts of their own release runs; their layouts are the first
# stages above.
command() {
    signoff run "$1" -j "$jobs" --out "$2" ${SIGNOFF_ARGS:-} > "$3" 2>&1
    grep -q '^SIGNOFF PASS' "$3"
}
command signoff/partridge_restart_150.toml "$out_150" "$log_dir/command_150.out" &
command_150=$!
command signoff/partridge_restart.toml "$out" "$log_dir/command.out" &
command_133=$!
step command-150 wait $command_150
step command wait $command_133
grep -h '^SIGNOFF' "$log_dir"/command_150.out "$log_dir/command.out"

# Hand-off views of the ECO's layout at each grade, read back against that
# grade's sign-off figures
step views-150 make views VIEWS_RESULTS=$final VIEWS_SIGNOFF=$out_150 VIEWS_DIR=build/views/150 CORE_PERIOD=6.667
step views make views VIEWS_RESULTS=$final VIEWS_SIGNOFF=$out VIEWS_DIR=build/views/133 CORE_PERIOD=7.5

# Equivalence of release 2.2's patched synthesis with its patched RTL and of
# the ECO's netlist with the patched synthesis
step restart-equivalence make restart-equivalence
step restart-equivalence-eco make restart-equivalence-eco

# Own checks on the RTL, the ECO's layout and its netlist
step port-compare make port-compare
step port-compare-mask make port-compare-mask
step port-compare-4state-mask make port-compare-4state-mask
step utilization make utilization UTILIZATION_DEF=$final/6_final.def
step signal-layers make signal-layers UTILIZATION_DEF=$final/6_final.def
step topmetal-spacing make topmetal-spacing TOPMETAL_LAYOUT=$final/6_final.gds
step scan-sim make scan-sim NETLIST_SIM=$netlist SIM_BENCH=$bench
step entry-sim make entry-sim NETLIST_SIM=$netlist SIM_BENCH=$bench
step bist-sim make bist-sim NETLIST_SIM=$netlist SIM_BENCH=$bench
step xsim make xsim NETLIST_SIM=$netlist SIM_BENCH=$bench
step gate-picture make gate-picture GATES_DEF=$final/6_final.def GATES_NETLIST=$netlist

# Own checks whose figures follow the clock, at each grade, each grade in a
# measurement folder of its own so that no solve or activity of one grade is
# taken for the other's
for grade in 150 133; do
    if [ $grade = 150 ]; then period=6.667; dir=$out_150; else period=7.5; dir=$out; fi
    grade_args=(CORE_PERIOD=$period MEASURE_DIR=build/measure/grade_$grade IR_DIR=$dir/ir IR_DEF=$final/6_final.def)
    step scan-enable-timing-$grade make scan-enable-timing SCAN_TIMING_ODB=$final/6_final.odb \
        SCAN_TIMING_SPEF_DIR=$dir/parasitics "${grade_args[@]}"
    step clock-report-$grade make clock-report CLOCK_DEF=$final/6_final.def CLOCK_DIR=build/flow/clock_$grade \
        CORE_PERIOD=$period
    step power-table-$grade make power-table POWER_NETLIST=$netlist POWER_SPEF=$dir/parasitics/typ_1p20V_25C.spef \
        POWER_DESIGN=design_restart.json POWER_NEW_RUNS=test=strip_mask,then=marker_wait "${grade_args[@]}"
    step ir-maps-$grade make ir-maps "${grade_args[@]}"
    step ir-record-$grade make ir-record "${grade_args[@]}"
    step em-check-$grade make em-check "${grade_args[@]}"
    step pad-open-$grade make pad-open PAD_OPEN_BONDED=build/measure/grade_$grade/ir_scaled "${grade_args[@]}"
    step port-delays-$grade make port-delays PORT_DEF=$final/6_final.def PORT_SPEF_DIR=$dir/parasitics "${grade_args[@]}"
done

# Each own check once on a bad input, at each grade where the figure follows the clock
step clock-report-fails make clock-report-fails
step floorplan-fails make check-fails
step sim-fails make sim-fails NETLIST_SIM=$netlist SIM_BENCH=$bench
step views-fails make views-fails VIEWS_RESULTS=$final VIEWS_SIGNOFF=$out_150 VIEWS_DIR=build/views/150 \
    CORE_PERIOD=6.667
step port-compare-fails make port-compare-fails
step port-compare-mask-fails make port-compare-mask-fails
for grade in 150 133; do
    if [ $grade = 150 ]; then period=6.667; dir=$out_150; else period=7.5; dir=$out; fi
    grade_args=(CORE_PERIOD=$period MEASURE_DIR=build/measure/grade_$grade IR_DIR=$dir/ir IR_DEF=$final/6_final.def)
    step measure-fails-$grade make measure-fails POWER_NETLIST=$netlist POWER_DESIGN=design_restart.json \
        POWER_NEW_RUNS=test=strip_mask,then=marker_wait \
        UTILIZATION_DEF=$final/6_final.def \
        GATES_NETLIST=$netlist GATES_DEF=$final/6_final.def TOPMETAL_LAYOUT=$final/6_final.gds "${grade_args[@]}"
    step pad-open-fails-$grade make pad-open-fails PAD_OPEN_BONDED=build/measure/grade_$grade/ir_scaled \
        "${grade_args[@]}"
    step port-delays-fails-$grade make port-delays-fails PORT_DEF=$final/6_final.def PORT_SPEF_DIR=$dir/parasitics \
        "${grade_args[@]}"
    step scan-enable-timing-fails-$grade make scan-enable-timing-fails SCAN_TIMING_ODB=$final/6_final.odb \
        SCAN_TIMING_SPEF_DIR=$dir/parasitics \
        "${grade_args[@]}"
done

grep -h '^SIGNOFF' "$log_dir"/command_150.out "$log_dir/command.out" 2>/dev/null
echo "signoff: $passed passed, $failed failed${missed[*]:+ (${missed[*]})}"
[ "$failed" -eq 0 ]
