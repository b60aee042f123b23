#!/bin/bash
# Chip ports of the working tree's RTL against release 1.0, in lockstep, in every bench run
# Usage: scripts/port_compare.sh [--fault] [--sources] [--mask] [folder]
# With --sources it stops after printing the generated source list, for another simulator.
# With --mask the new design is release 2.1's patched RTL (make mask-sources) and the reference
# release 2.0; the bench runs on release 2.0's outputs, and spi_miso may differ only in the read
# frames of the five mask registers, which the comparison counts and names.
set -u -o pipefail
cd "$(dirname "$0")/.."

fault=0
sources_only=0
mask=0
while [ $# -gt 0 ]; do
    case $1 in
        --fault) fault=1 ;;
        --sources) sources_only=1 ;;
        --mask) mask=1 ;;
        *) break ;;
    esac
    shift
done
out=${1:-build/port_compare}
release=f902bfe
label="release 1.0"
options=()
if [ $mask -eq 1 ]; then
    release=45cce1e
    label="release 2.0"
    options=(--bench-on-reference --named-reads 07,14,15,16,17)
fi

fail() {
    echo "port compare: FAIL, $*"
    exit 1
}

log_name() {
    echo "$out/logs/$(echo "$1" | tr -d '+' | tr ' =' '_-').log"
}

rm -rf "$out/new" "$out/reference" "$out/generated" "$out/logs"
mkdir -p "$out/new" "$out/reference" "$out/logs" || fail "no build folder $out"

# Working tree's RTL, copied before anything else so that an edit during the run does not mix in.
# Release 2.1's design gets the two new modules ahead of the register file.
if [ $mask -eq 1 ]; then
    [ -f build/mask/src/patched ] || fail "no patched sources, run make mask-sources"
    cp -r build/mask/src/rtl "$out/new/" || fail "cannot copy the patched RTL"
    python3 -c 'import json, sys; design = json.load(open("design.json")); files = design["files"]; \
index = files.index("rtl/register_file.v"); \
design["files"] = files[:index] + ["rtl/strip_mask_registers.v", "rtl/strip_mask_match.v"] + files[index:]; \
json.dump(design, open(sys.argv[1], "w"), indent=2)' "$out/new/design.json" || fail "no design file for the patched RTL"
else
    cp -r rtl design.json "$out/new/" || fail "cannot copy the working tree's RTL"
fi

# Reference release
git archive "$release" rtl design.json | tar -x -C "$out/reference" \
    || fail "$label ($release) cannot be read from git"

# Planted fault: spi_miso one core clock late. The bench samples it half an SPI clock after
# it changes, so only the comparison can see this. The late flop is cleared while spi_cs_n
# is high, as the pin itself is, so that in four states it leaves X at the first rise of
# chip select and only the delay differs.
if [ $fault -eq 1 ]; then
    sed -i -e 's/\.c2p(spi_miso_core)/.c2p(spi_miso_late)/' \
        -e 's/^\( *\)wire *spi_miso_core;/&\n\1reg spi_miso_late;\n\1always @(posedge core_clk_core or posedge spi_cs_n_core)\n\1    if (spi_cs_n_core) spi_miso_late <= 0;\n\1    else spi_miso_late <= spi_miso_core;/' \
        "$out/new/rtl/partridge.v"
    planted=$out/new/rtl/partridge.v
    grep -q 'spi_miso_late <= spi_miso_core' "$planted" && grep -q 'if (spi_cs_n_core) spi_miso_late <= 0' "$planted" \
        && grep -q 'c2p(spi_miso_late)' "$planted" || fail "fault not planted"
fi

sources=$(python3 scripts/port_compare_sources.py --reference "$out/reference" --new "$out/new" \
    --out "$out/generated" --clock seed_clk --label "$label" "${options[@]}") || fail "sources not generated"
if [ $sources_only -eq 1 ]; then
    echo "$sources"
    exit 0
fi

# Bench with both designs, built as tb/run_internal.sh builds its own
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
start=$SECONDS
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --timescale 1ns/1ps --top-module partridge_tb --Mdir "$out/obj" -j 4 \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    $sources tb/hit_link.sv tb/spi_master.sv tb/partridge_tb.sv \
    > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; fail "build, log $out/build.log"; }
echo "port compare: built in $((SECONDS - start)) s"

# Runs of design.json, four at once. Each gets ten times the bench's own time limit,
# because the two designs run in one simulation.
limit=$(python3 -c 'import json, sys; print(10 * json.load(open(sys.argv[1]))["bench"]["seconds"])' \
    "$out/new/design.json") || fail "no time limit in design.json"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    "$out/new/design.json")
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"

run() {
    local log=$2
    local begin=$SECONDS
    timeout "$limit" "$out/obj/Vpartridge_tb" $1 > "$log" 2>&1
    echo "$? $((SECONDS - begin))" > "$log.status"
}

start=$SECONDS
for plusargs in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
    run "$plusargs" "$(log_name "$plusargs")" &
done
wait
echo "port compare: ran in $((SECONDS - start)) s"

# Verdicts
passed=0
failed=0
for plusargs in "${runs[@]}"; do
    log=$(log_name "$plusargs")
    read -r status seconds < "$log.status" 2> /dev/null || { status=missing; seconds=0; }
    counts=$(sed -n 's/^PORT COMPARE \([0-9]* samples, [0-9]* [a-z_]* cycles\)$/\1/p' "$log" 2> /dev/null)
    if [ "$status" = missing ] || [ ! -f "$log" ]; then
        reason="no log"
    elif [ "$status" = 124 ]; then
        reason="timed out after $limit s"
    elif [ ! -s "$log" ]; then
        reason="empty log, exit $status"
    elif grep -q '^PORT MISMATCH' "$log"; then
        reason=$(grep -m 1 '^PORT MISMATCH' "$log")
    elif ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
        reason="bench did not pass$(grep -m 1 'BENCH FAIL' "$log" | sed 's/^/: /')"
    elif [ "$status" != 0 ]; then
        reason="exit $status"
    elif [ -z "$counts" ]; then
        reason="no sample count"
    else
        reason=
    fi
    if [ -z "$reason" ]; then
        passed=$((passed + 1))
        named=$(sed -n 's/^PORT NAMED //p' "$log")
        echo "PASS $plusargs: $counts${named:+, $named}, $seconds s"
    else
        failed=$((failed + 1))
        echo "FAIL $plusargs: $reason, $seconds s, log $log"
    fi
done
echo "port compare: $passed passed, $failed failed"
[ $failed -eq 0 ]
