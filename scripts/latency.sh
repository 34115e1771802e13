#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/asap7/mvpn_disp/base/6_final.v}
bench=${LATENCY_BENCH:-tb/mvpn_disp_tb.sv}
work=${CHECKS_WORK:-build/checks}/latency
first_limit=16
gap_limit=4

result() {
  echo "CHECK latency: $1 $2"
  [ "$1" = PASS ]
  exit
}

# TOOLS AND INPUTS
for tool in yosys verilator; do
  command -v $tool >/dev/null || result FAIL "$tool not found"
done
[ -f "$netlist" ] || result FAIL "no netlist $netlist"
[ -f "$bench" ] || result FAIL "no bench $bench"
[ -n "${FLOW_HOME:-}" ] || result FAIL "FLOW_HOME not set"
platform=$FLOW_HOME/platforms/asap7
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Yosys writes each cell's function from the RVT Liberty, and the netlist's LVT and SLVT cells are
# renamed to their RVT twins. The clock gate, whose model is the project's own, and the cells
# without function, which empty.v declares, are left out.
libraries=()
for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123; do
  libraries+=($platform/lib/NLDM/asap7sc7p5t_${group%_*}_RVT_TT_nldm_${group#*_}.lib*)
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || result FAIL "no Liberty $library"
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  >"$work/cells.log" 2>&1 || result FAIL "yosys could not write the cell models, see $work/cells.log"
sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" >"$work/netlist.v"

# BUILD
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module mvpn_disp_tb --Mdir "$work/obj" --build-jobs ${CHECK_THREADS:-4} \
  "$bench" "$work/netlist.v" "$work/cells.v" $platform/verilog/stdcell/empty.v sim/*.v \
  >"$work/build.log" 2>&1 || result FAIL "verilator: $(grep -m1 '%Error' "$work/build.log")"

# WORKLOAD
timeout ${LATENCY_SECONDS:-600} "$work/obj/Vmvpn_disp_tb" +test=workload +period_ns=0.889 >"$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && result FAIL "time-out, see $work/run.log"
grep -q "BENCH FAIL" "$work/run.log" && result FAIL "$(grep -m1 "BENCH FAIL" "$work/run.log")"
first=$(sed -n 's/^FIGURE first_request_cycles \([0-9]*\)$/\1/p' "$work/run.log")
gap=$(sed -n 's/^FIGURE node_gap_cycles \([0-9]*\)$/\1/p' "$work/run.log")
[ -n "$first" ] || result FAIL "no first_request_cycles figure, see $work/run.log"
[ -n "$gap" ] || result FAIL "no node_gap_cycles figure, see $work/run.log"
declare -A figures
for name in first_request_min_cycles first_request_mean_cycles node_gap_bank0_cycles node_gap_bank1_cycles \
  node_gap_bank2_cycles node_gap_bank3_cycles first_request_row_writes_cycles node_gap_row_writes_cycles \
  first_request_ready_low_cycles node_gap_ready_low_cycles; do
  figures[$name]=$(sed -n "s/^FIGURE $name \([0-9][0-9.]*\)$/\1/p" "$work/run.log")
  [ -n "${figures[$name]}" ] || result FAIL "no $name figure, see $work/run.log"
done
last=$(grep -v -e '^- ' -e '^\$finish' "$work/run.log" | tail -n1)
[ "$last" = "BENCH PASS" ] || result FAIL "last line is not BENCH PASS (exit $status), see $work/run.log"

# FIGURES WITHOUT LIMITS
echo "latency: first request ${figures[first_request_min_cycles]} to $first cycles," \
  "mean ${figures[first_request_mean_cycles]}"
echo "latency: node gap by OIF bank ${figures[node_gap_bank0_cycles]} ${figures[node_gap_bank1_cycles]}" \
  "${figures[node_gap_bank2_cycles]} ${figures[node_gap_bank3_cycles]} cycles"
echo "latency: with OIF row writes, first request ${figures[first_request_row_writes_cycles]} cycles," \
  "node gap ${figures[node_gap_row_writes_cycles]} cycles"
echo "latency: with rep_ready low at random, first request ${figures[first_request_ready_low_cycles]} cycles," \
  "node gap ${figures[node_gap_ready_low_cycles]} cycles"

figure="first request $first cycles (at most $first_limit), node gap $gap cycles (at most $gap_limit)"
[ "$first" -le $first_limit ] && [ "$gap" -le $gap_limit ] || result FAIL "$figure"
result PASS "$figure"
