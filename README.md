# mvpn_disp

`mvpn_disp` is the MVPN egress disposition engine of one egress pipeline of a provider-edge router. It takes parsed MPLS headers from the egress parser, pops the P2MP tunnel label (and the upstream-assigned label of an aggregate tunnel), finds the VRF and tunnel root PE in a 4-way context table, looks up (S,G) in an 8-way table, checks RPF, and walks the outgoing-interface list, sending one 128-bit replication request per list node. It is a flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), built around 16 fakeram macros in a 3.5:1 strip, with a register port on a 250 MHz management clock.

![Routed mvpn_disp, run O (release 1.2), 384 x 110 um core](runs/mvpn_disp_routed.png)

The design is **signed off** as release 1.2 (commit `36b6752`, run O). Run O was `make signoff` from a fresh clone with an empty `build/` and the default settings, which pulled later commits before its ECO stage (see Release 1.2). Whole sign-off run 8 ended `SIGNOFF PASS` with 27 checks passed, as did the release run with `--release` (28 passed). `lock` is not applicable in a clone, which has no lock folder beside it, and `signoff run --only lock` passes in the repository. The project's own checks pass 7 of 7 on the same database, and `make view-check` passes at SS and FF with every port check of the views within 2.3 ps of flat timing. The figures below come from run O and whole sign-off run 8 (`runs/release_1_2.rst`) unless a row says otherwise. This README and the records were written after the run, at the commit that carries them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS | setup +54.3 ps at SS (routed, sign-off extraction, `func`); +158.5 at TT, +210.3 at FF; `shift` +493.3 at SS | whole sign-off run 8 |
| Hold | no violation at any corner | +13.9 ps at SS, +11.4 at TT, +2.3 at FF (a scan input wired from the flop beside it, `u_oif_walk.free_pulse[12]`), both modes | whole sign-off run 8 |
| Port registers near the mean clock arrival | within 5% of the period (44.45 ps) | 18.9 ps at worst, every corner (mean 370.6 ps at SS) | whole sign-off run 8 |
| Clock-pin slew | at most 60 ps at TT | 47.2 ps | whole sign-off run 8 |
| Clock pins | one cell over a short wire (own clock check, at most 10 um) | `clk` drives one BUFx24 over 3.05 um, 2.41 fF at SS (release 1.1: two tree roots over 107.03 um, 14.69 fF) | `make check-clocks` on runs M and N |
| Slew and capacitance | 320 ps; Liberty's load limits | worst slew 282.5 ps (SS), worst load 10.1 fF of 23.04 | whole sign-off run 8 |
| Macros ahead of their launching registers | 40 to 50 ps at FF (review R1) | all 16 in the window at the tree stage (40.2 to 50.0 ps); routed 40.2 to 69.7 ps at FF, every macro input with +21.4 ps of hold or more at FF and +321.5 ps of setup at SS | tree stage of run O; `make check-clocks` on run O |
| Header interval | at most 2.0 cycles | 2.0 | bench `test=workload` |
| Accept to first request | at most 16 cycles | 13 for every forwarded header (minimum, mean and maximum), RTL and final netlist | bench; `make check-latency` on run O |
| Node gap | at most 4 cycles | 3 in every OIF bank; 4 behind an OIF row write in long lists | bench; `make check-latency` on run O |
| Long lists | at most 1.0 cycle per node | 1.0 | bench `test=long_lists` |
| Gate simulation | every run from random starts and all ones | 24 of 24 items pass on the synthesized and the final netlist | whole sign-off run 8 |
| Scan | shift through every chain on the final netlist | 8 chains, 4,322 flops, 537 bits compared, pass | `make check-scan` on run O |
| Four-state | no unknown control output after reset | 0 unknown in 2,015 samples, RTL and final netlist | `make check-fourstate` on run O |
| Planned bus stages | meet setup at SS, routed | 27 stages, worst +171.8 ps | `make check-bus-slack` on run O |
| SLVT share | at most 35% of cells | 2.05% of 22,293 cells | `make check-vt-share` on run O |
| Utilization | 52% at the start | 51.9% at the frozen outline; 55.4% routed | `make place`; `make check-utilization` on run O |
| Outline | 3.5:1, die held to 44,324.7 um2 | core 383.778 x 109.890 um, die 388.098 x 114.210 um (44,324.7 um2) | whole sign-off run 8 (goal) |
| Cells | about 23,000 placed, at most 46,000 | 15,037 synthesized, 22,293 placed and routed | whole sign-off run 8 |
| Routing, DRC, LVS | clean | pass (0 router violations) | whole sign-off run 8 |
| Static IR drop | at most 3% per rail | 2.197% (15.4 mV) with the bumps as sources | whole sign-off run 8 |
| Power | recorded | 93.10 mW on the bench workload (86.5 mW of it in the macros, an estimate from their typical-only views) | whole sign-off run 8 |
| Mutants | 85% and 70% | 96.7% (29 of 30) and 90% (18 of 20) | whole sign-off run 8, CI |
| Coverage | 90% lines and branches | 100% and 100% | whole sign-off run 8, CI |
| Views at a top | model and flat timing within 5 ps at the ports | pass: 1,092 port checks within 2.3 ps at SS and 1.6 ps at FF; the model SDC's budgets within 4.4 ps of the hand-off SDC's at 1,468 port checks | `make view-check` on run O's views |

The plan's first estimate was 50,000 placed cells. The first synthesis at `WALK_CONTEXTS` = 24, the top of its accepted range, gave about 14,500 cells, and no accepted value comes near the estimate, so the planned size is corrected to about 23,000 placed cells, with a limit of 46,000 (see the specification, *Throughput*). Nothing was added to reach a size.

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), reference model (`model/`), full RTL with all 16 macros (`rtl/`), the self-checking testbench with twelve runs (`tb/`, vectors in `tests/cases/`) and its test plan (`doc/test_plan.rst`). The RTL is frozen at `bd10803` with the outline that 52% gives at its cell count (specification, *RTL freeze*).
- `signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants` passes in CI; coverage is 100% of lines and branches. The three remaining mutant survivors cannot be seen at the ports, and the test plan says why.
- Constraints for `func` and `shift`, the flow through placement, the bus plan and the floorplan check.
- Scan: each chain starts and ends at the ungated flop nearest its ports, and the flops of each clock gate go into a chain as one unit. Hold buffers at the tree stage fell from 2,185 (1,375 on scan paths, run H) to 809 (127 on scan paths, run O). Port skew is 18.9 ps against 44.45 ps.
- Clock entry: one BUFx24 against each clock pin ahead of the tree, so a timing model's lumped pin load is exact (`runs/release_1_2.rst`). The own clock check fails a clock pin that drives more than one cell or 10 um of wire.
- Views: `make view-check` passes at SS and FF on run O's views. The models are written for the clock-pin slews that a top delivers to one buffer input (12 ps at SS, 7 ps at FF), and a model SDC per corner gives the port budgets against the clock pin with the block's insertion stated (`doc/integration.rst`, `runs/view_check.rst`).
- The ECO stage times what sign-off times: each session reads the committed constraints on its own SPEF, and the touch-up round runs one corner a session. In run O its last sessions read setup and hold at SS and FF within 0.1 ps of sign-off. The round's hold margin is now applied in ps (it had been scaled to seconds, so only failing paths were taken), and a path without a cell to swap is mended on its capture clock where an ECO delay buffer stands in it.
- Slew: repair at placement and global route aims 20% under the limits and puts a repeater at least every 80 um, and the ECO splits a net whose far loads are over 256 ps on the extracted route. Worst slew 282.5 ps.
- Macro clocks: all 16 macros in the 40 to 50 ps window at the tree stage, and every macro pin meets setup and hold at SS and FF after routing (review R1).
- Routing, DRC, LVS, IR drop, integration notes (`doc/integration.rst`), pin table and bus-route figures, latency measurements in the specification.

Open:

- Hold at FF has 2.3 ps on one scan input, under the touch-up round's 3 ps margin: the round took every clock buffer behind the ECO's delay buffer to SLVT and has nothing left to swap. The ECO stage's repair times the delay buffers it adds on estimated nets and repairs to 5 ps, and the route moved this path by about 12 ps. Estimating the new clock nets, or a larger hold margin behind those buffers, would close it at its cause. Hold at TT is not read by the flow (sign-off's +11.4 ps).
- Run O pulled commits into its clone before its ECO stage (the touch-up fix and engineering change 1's scripts). Its databases up to routing equal run N's, which ran from one commit. One uninterrupted `make signoff` from a fresh clone of the final commit has not been made.
- The TT models are written for 9 ps of clock slew, between the measured SS and FF values, and the view check does not time them.
- The fakeram views are typical-only, so every figure that rests on the macros (their timing at SS and FF, their power) is an estimate.
- Engineering change 1 (release 1.3) is in progress: its function is done and checked, its layout does not yet meet timing; see below. Because `make signoff` goes on to the change, it ends with an error after the release's own `SIGNOFF PASS` and own checks, on the change's `slack`.

## Engineering change 1 (release 1.3, in progress)

Change 1 ends every walk at 1,024 requests and counts the walks it cuts in `WALK_CUT` (0x00B), so a list that loops can no longer hold a walk context for good (specification, *Change 1, walk limit*; interface, *OIF list table* and *Register port*). It is made as an ECO on release 1.2: `rtl/` and `tb/` stay frozen, `eco/` holds the RTL and bench patches that `make eco-sources` applies to a copy, and `flow/eco_walk_limit.tcl` adds the change's logic to the release's routed database (`runs/change_1.rst`).

- Function: the change is written into the specification, interface and test plan, reviewed (review rows W1 to W29, with the test that covers each), and the patched bench gains `test=walk_loops`. On the patched RTL, `signoff run signoff/mvpn_disp_eco.toml --only design,bench,coverage,mutants` passes: 12 bench runs, 100% of lines and branches, mutants 96.7% and 90%. CI runs it. `test=walk_loops` fails on release 1.2's RTL at the 1,024th request.
- Layout: not signed off. In run O's `make signoff` the change added 1,426 cells to release 1.2's routed database (no release cell moved or removed), routed 1,553 nets again among the kept wires with 0 violations (2,002 by sign-off's count, against a target of 2,000), and then missed setup by 22.7 ps at SS and hold by 17.0 ps at FF after the touch-up round. Its sign-off (`signoff/mvpn_disp_eco.toml`) passed 27 checks and failed `slack`: `equiv` proved the layout's netlist equal to the patched RTL's synthesis, `frozen` found pins, pin order, outline and placement kept, and `gatesim` passed `test=walk_loops` on the change's netlist. The own checks passed 7 of 7 on it, with the latencies met (13 and 3 cycles). Both misses come from the new flops' clock leaves, which overloaded the release tree's parent nets (`runs/change_1.rst`, review W23). Placing the new leaves by the arrival they give is the next step. Release 1.3 is not made.

## Release 1.2

Release 1.2 is commit `36b6752` (RTL `bd10803`). Run O built it: a fresh clone of `cc4f83b` with an empty `build/` ran `make signoff` with the default settings, and pulled the commits up to `4506a8d` before its ECO stage began. Of those, only `edfed75` (the touch-up round) changes a stage of the release. Its databases up to the filled route are byte for byte those of run N, which ran from `e8309eb` alone and ended `SIGNOFF FAIL` on one hold path at FF and TT (`runs/release_1_2.rst`). Whole sign-off run 8 ended `SIGNOFF PASS` (27 passed), the release run `SIGNOFF PASS` (28 passed), the own checks 7 of 7, and `make` then built the views into `build/views`: GDS, LEF abstract, netlist, hand-off SDC, model SDC, late and early Liberty models and SPEF for SS, TT and FF, each corner in a session of its own. `make view-check` passed on them. `36b6752` adds the records of run O to the commits that it ran.

Release 1.1 (`3fe9253`, run L) was the previous release. It was signed off with the view check failing at SS (163 of 1,092 port checks, up to 7.1 ps) and with the ECO stage reading other port-budget references than sign-off. Release 1.0 (`7cb04f5`, run J) was not signed off: hold -2.3 ps at FF and slew 320.8 ps at FF (`runs/closure_run_i.rst`, `runs/signoff_run4.rst`).

## Tools

The project needs the machine's `signoff` command (version 1.6d was used), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick's `convert`. Only `signoff` decides sign-off; the scripts in `scripts/` cover targets it does not measure.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command: model self-checks, the bench with coverage and mutants, a four-state RTL simulation, the same on the patched RTL of engineering change 1, the flow through placement, placed-design, floorplan and scan checks, and the early sign-off run. `.ci/run` installs what is missing and runs it. |
| `make bench` | The bench runs on the RTL through `signoff` |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | The later stages, each from the saved database of the one before |
| `make signoff` | Every stage to GDS as needed, then `signoff run` whole with `--record`, then the project's own checks, then engineering change 1 (`make eco-signoff`) |
| `make` | Everything to the hand-off views in `build/views` (GDS, LEF abstract, late and early Liberty per corner, netlist, hand-off SDC, model SDC per corner, SPEF) |
| `make floorplan-check`, `make place-checks`, `make early` | Checks of the placed design |
| `make own-checks` | The project's own checks on the final database |
| `make power-sources` | Regenerates the `[power]` sources from the floorplan |
| `make cases` | Regenerates `tests/cases` from the model |
| `make image` | The layout picture in `runs/` |
| `make bench-contexts-11` | The bench's workload and long-list runs at `WALK_CONTEXTS` = 11 (not in CI) |
| `make view-check` | The views in a small top: the Liberty models against the flat netlist and SPEF at SS and FF, then `make view-budgets`, the models with their model SDC against the flat block with the hand-off SDC |
| `make eco-sources`, `make eco-bench` | The patched copy of the frozen sources in `build/eco/src`, and its design, bench, coverage and mutants through `signoff/mvpn_disp_eco.toml` |
| `make eco-synth`, `make eco-logic`, `make eco-layout`, `make eco-signoff` | Engineering change 1: synthesis of the patched RTL, the change's logic mapped on its own, the change on the release's routed database (the `eco` variant), and its sign-off and own checks |
| `make pin-table`, `make bus-routes` | The pin table of the integration notes from the LEF abstract, and the bus plan's routed figures from the final database |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
