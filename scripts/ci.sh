#!/bin/bash
# Landing checks: cases, the RTL-only bench, bench, coverage and mutants of release 2.0 and of release
# 2.2's patched sources, the flow through placement and its checks. Release 2.1's sources are release
# 2.2's without the BIST patch, and its bench runs whole within release 2.2's.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "$log"
    fi
}

step cases python3 model/gen_cases.py --check
step internal-bench bash tb/run_internal.sh build/ci/internal
step function signoff run signoff/partridge_150.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function
step mask-sources make mask-sources
step mask-cases python3 build/mask/src/model/gen_cases.py --check --cases tests/cases
step restart-sources make restart-sources
step restart-function signoff run signoff/partridge_restart_150.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/ci/restart_function
step place make place
step placed-checks make check-placed
step floorplan make check check-fails
step equivalence-rtl make equivalence
step equivalence-placed make equivalence-placed
step netlist-sims make scan-sim entry-sim bist-sim xsim
step early signoff run signoff/partridge_150.toml --early build/flow/placed.def -j 8 --out build/ci/early

grep -h "^SIGNOFF\|^PASS\|^FAIL\|^ERROR" build/ci/function.log build/ci/restart-function.log build/ci/early.log 2>/dev/null
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
