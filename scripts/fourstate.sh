#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
kind=rtl
[ -n "$netlist" ] && kind=netlist
name=fourstate_$kind
work=${CHECKS_WORK:-build/checks}/$name

result() {
  echo "CHECK $name: $1 $2"
  [ "$1" = PASS ]
  exit
}

# TOOLS AND INPUTS
for tool in iverilog vvp; do
  command -v $tool >/dev/null || result FAIL "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

if [ "$kind" = rtl ]; then
  rtl=${FOURSTATE_RTL:-rtl}
  [ -f "$rtl/mvpn_disp.sv" ] || result FAIL "no RTL in $rtl"
  sources=("$rtl"/*.sv sim/*.v)
else
  source scripts/gate_sources.sh
  gate_sources "$netlist" "$work" || result FAIL "$gate_error"
fi

# BUILD
iverilog -g2012 -o "$work/bench.vvp" -s fourstate_tb tests/fourstate_tb.sv "${sources[@]}" \
  >"$work/build.log" 2>&1 || result FAIL "iverilog: $(grep -m1 "error:" "$work/build.log")"

# RUN
timeout ${FOURSTATE_SECONDS:-900} vvp -n "$work/bench.vvp" >"$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && result FAIL "time-out, see $work/run.log"
grep -q "^BENCH FAIL" "$work/run.log" && result FAIL "$(grep -m1 "^BENCH FAIL" "$work/run.log" | cut -c12-)"
grep -qE "^(ERROR|FATAL)" "$work/run.log" && result FAIL "$(grep -m1 -E "^(ERROR|FATAL)" "$work/run.log")"
last=$(grep -v '\$finish called' "$work/run.log" | tail -n1)
[ "$last" = "BENCH PASS" ] || result FAIL "no BENCH PASS (exit $status), see $work/run.log"

samples=$(sed -n 's/^outputs sampled \([0-9]*\) times after reset$/\1/p' "$work/run.log")
[ -n "$samples" ] || result FAIL "no sample count in $work/run.log"
result PASS "0 unknown in $samples output samples"
