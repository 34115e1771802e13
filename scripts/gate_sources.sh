# NETLIST AND CELL MODELS
gate_sources() {
  local netlist=$1
  local work=$2
  local models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  sources=()
  gate_error=""
  [ -f "$netlist" ] || { gate_error="no netlist $netlist"; return 1; }
  [ -n "${FLOW_HOME:-}" ] || { gate_error="FLOW_HOME not set"; return 1; }
  [ -d "$models" ] || { gate_error="no cell models in $models"; return 1; }

  # The kit has models for RVT cells only, and every Vt flavour shares their function.
  sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" >"$work/netlist.v"
  sources=("$work/netlist.v" sim/fakeram_*.v)

  # Flop and latch outputs get 10 ps in a copy of the SEQ models. With no delay, a flop behind a
  # deeper clock tree branch takes its driver's new value in the same time step. dff.v repeats
  # flops of the SEQ file for Verilator, which reads no UDP.
  for file in "$models"/*.v; do
    case $(basename "$file") in
      dff.v) ;;
      *_SEQ_*)
        sed -E 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' "$file" >"$work/seq_models.v"
        if ! grep -q 'buf #0.01 (Q' "$work/seq_models.v"; then
          gate_error="no flop output found in $file"
          return 1
        fi
        sources+=("$work/seq_models.v")
        ;;
      *) sources+=("$file") ;;
    esac
  done
}
