#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

mkdir -p build

# MODEL
cases_check() {
    local scratch
    scratch=$(mktemp -d)
    python3 model/mvpn_disp_model.py || return 1
    python3 model/mvpn_disp_model.py --write "$scratch" >/dev/null || return 1
    diff -r tests/cases "$scratch" --exclude README.rst
}
step "model self-checks and vectors" cases_check

# RTL
step "signoff lock, design, bench, coverage, mutants" \
    signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
step "four-state simulation of the RTL" bash -c 'CHECKS_WORK=build/checks scripts/fourstate.sh'

# ENGINEERING CHANGE 1
step "patched RTL: design, bench, coverage, mutants" make eco-bench
step "four-state simulation of the patched RTL" \
    bash -c 'CHECKS_WORK=build/checks_eco FOURSTATE_RTL=build/eco/src/rtl scripts/fourstate.sh'

# FLOW THROUGH PLACEMENT
step "synthesis to placement" make place
step "placed design" make place-checks
step "floorplan and scan" make floorplan-check
step "early sign-off" make early

echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
