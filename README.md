# mvpn_disp

`mvpn_disp` is the MVPN egress disposition engine of one egress pipeline of a provider-edge router. It takes parsed MPLS headers from the egress parser, pops the P2MP tunnel label (and the upstream-assigned label of an aggregate tunnel), finds the VRF and tunnel root PE in a 4-way context table, looks up (S,G) in an 8-way table, checks RPF, and walks the outgoing-interface list, sending one 128-bit replication request per list node. It is a flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), built around 16 fakeram macros in a 3.5:1 strip, with a register port on a 250 MHz management clock.

![Placed mvpn_disp, 383 x 110 um core, supply straps hidden](runs/mvpn_disp_placed.png)

The design is **not signed off**. It is placed, not yet routed. The figures below come from commit `c945b1a` (run record `runs/trial_placement.rst`) unless a row says otherwise.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS | placed setup slack +36.9 ps in `func` (ideal clocks); +36.3 ps at `a1662fa` | trial placement |
| Header interval | at most 2.0 cycles | 2.0 | bench `test=workload`, RTL |
| Accept to first request | at most 16 cycles | 13 | bench `test=workload`, RTL |
| Node gap | at most 4 cycles | 3 (4 with an OIF row write in the slot) | bench, RTL |
| Long lists | at most 1.0 cycle per node | 1.0 | bench `test=long_lists`, RTL |
| Gate simulation | every run from random starts and all ones | all 12 runs pass on the synthesized netlist from 3 random starts and all ones; final netlist not made | `signoff --only gatesim` |
| Latencies on the final netlist | as above | not run (no final netlist yet) | |
| Starting utilization | 52% | 51.9% at synthesis, 54.6% placed | trial placement |
| Outline | 3.5:1 | 383.3 x 109.6 um core, 387.6 x 113.9 um die | trial placement |
| Cells | about 50,000 placed | 14,465 synthesized, 18,291 placed | trial placement |
| Planned bus stages | meet setup at SS, routed | 27 stages, worst +188.3 ps at placement (estimated parasitics); routed not run | `make check-bus-slack` |
| SLVT share | at most 35% of cells | 2.2% (placed) | `make check-vt-share` |
| Setup and hold, all modes and corners, routed | no violation | not run | |
| Static IR drop | at most 3% per rail | not run | |
| DRC and LVS | clean | not run | |
| Mutants | 85% and 70% | 93.3% (28/30) and 90% (18/20) | `signoff --only mutants` |
| Coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |

The design is far below the planned 50,000 cells. `WALK_CONTEXTS` is 24, the top of its accepted range, and no accepted value reaches the planned size (see the specification, *Throughput*). Nothing was added to reach a size.

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), reference model (`model/`), full RTL with all 16 macros (`rtl/`), and the self-checking testbench with twelve runs (`tb/`, vectors in `tests/cases/`).
- `signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants` passes, and the sign-off gate simulation passes every run on the synthesized netlist.
- Constraints for `func` and `shift` (`constraints/`), the flow through placement on the planned floorplan (`flow/`), scan swap and eight stitched chains, the bus plan (`flow/bus_plan.json`) and the floorplan check, which the placed design passes.
- The early sign-off run on the placed database passes lock, placement, constrained, exceptions and sdc.

Open:

- The clock tree stage (`make cts`) is a first trial (`runs/clock_tree_trial.rst`): macros 36 to 50 ps ahead of their launching registers at FF and hold closed, but setup misses by 115.6 ps on `rep_ready` into the output word's clock gate, which needs an RTL change. Routing, ECO, GDS, hand-off views and the whole sign-off run are not done, and `make signoff` does not exist yet.
- The project's own checks that need the final netlist or routed timing (scan shift, latency on the netlist, clock and macro offsets, bus stage slack) exist in `scripts/` but have not run on a final database.
- The RTL is not frozen.

## Tools

The project needs the machine's `signoff` command (version 1.6d was used), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick's `convert`. Only `signoff` decides sign-off; the scripts in `scripts/` cover targets it does not measure.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command: model self-checks, the bench with coverage and mutants, a four-state RTL simulation, the flow through placement, placed-design, floorplan and scan checks, and the early sign-off run. `.ci/run` installs what is missing and runs it. |
| `make bench` | The bench runs on the RTL through `signoff` |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make floorplan-check`, `make place-checks`, `make early` | Checks of the placed design |
| `make own-checks` | The project's own checks on the final database |
| `make cases` | Regenerates `tests/cases` from the model |
| `make image` | The layout picture in `runs/` |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
