# mvpn_disp

`mvpn_disp` is the MVPN egress disposition engine of one egress pipeline of a provider-edge router. It takes parsed MPLS headers from the egress parser, pops the P2MP tunnel label (and the upstream-assigned label of an aggregate tunnel), finds the VRF and tunnel root PE in a 4-way context table, looks up (S,G) in an 8-way table, checks RPF, and walks the outgoing-interface list, sending one 128-bit replication request per list node. It is a flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), built around 16 fakeram macros in a 3.5:1 strip, with a register port on a 250 MHz management clock.

![Routed mvpn_disp, run J (release 1.0), 384 x 110 um core](runs/mvpn_disp_routed.png)

The design is **not signed off**. Release 1.0 (commit `7cb04f5`, run J) was built by `make signoff` from a fresh clone with an empty `build/`: it routed to GDS with 0 router violations, the ECO stage completed, and the whole `signoff run` in both modes at SS, TT and FF passed 25 checks, routing, DRC, LVS and the clocks check (port skew) among them. Two small misses remain: hold -2.3 ps at FF on one register-to-register path, and slew 320.8 ps at FF on one pin against 320 ps. Both are in `signoff/pending` with their figures. The figures below come from run J and its whole sign-off run 4 (`runs/signoff_run4.rst`) unless a row says otherwise; the documents and records were written after the release, at the commit that carries this README.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS | setup +19.2 ps at SS (routed, sign-off extraction, both modes); +162.1 at TT, +216.4 at FF | whole sign-off run 4 |
| Hold | no violation at any corner | +12.6 ps at SS, +10.5 at TT; **-2.3 ps at FF on 1 of 10,284 endpoints** (`u_table_write.wr_data[12]` to `u_ctx_lookup.write_data[12]`), both modes | whole sign-off run 4 |
| Port registers near the mean clock arrival | within 5% of the period (44.45 ps) | 22.7 ps at worst, every corner (mean 393.4 ps at SS) | whole sign-off run 4 |
| Clock-pin slew | at most 60 ps at TT | 46.8 ps | whole sign-off run 4 |
| Slew and capacitance | 320 ps; Liberty's load limits | **1 pin at 320.8 ps at FF** (`place8680/A`); SS, TT and capacitance pass | whole sign-off run 4 |
| Macros ahead of their launching registers | 40 to 50 ps at FF (review R1) | all 16 in the window at the tree stage (40.3 to 50.0 ps); routed 43.8 to 67.3 ps at FF, every macro pin with +22.1 ps of hold or more at FF and +310.6 ps of setup at SS | tree stage of run J; `make check-clocks` on run J |
| Header interval | at most 2.0 cycles | 2.0 | bench `test=workload` |
| Accept to first request | at most 16 cycles | 13 for every forwarded header (minimum, mean and maximum), RTL and final netlist | bench; `make check-latency` on run J |
| Node gap | at most 4 cycles | 3 in every OIF bank; 4 behind an OIF row write in long lists | bench; `make check-latency` on run J |
| Long lists | at most 1.0 cycle per node | 1.0 | bench `test=long_lists` |
| Gate simulation | every run from random starts and all ones | 24 of 24 items pass on the synthesized and the final netlist | whole sign-off run 4 |
| Scan | shift through every chain on the final netlist | 8 chains, 4,322 flops, 537 bits compared, pass | `make check-scan` on run J |
| Four-state | no unknown control output after reset | 0 unknown in 2,015 samples, RTL and final netlist | `make check-fourstate` on run J |
| Planned bus stages | meet setup at SS, routed | 27 stages, worst +181.8 ps | `make check-bus-slack` on run J |
| SLVT share | at most 35% of cells | 2.03% of 22,347 cells | `make check-vt-share` on run J |
| Utilization | 52% at the start | 51.9% at the frozen outline; 55.4% routed | `make place`; `make check-utilization` on run J |
| Outline | 3.5:1, die held to 44,324.7 um2 | core 383.778 x 109.890 um, die 388.098 x 114.210 um (44,324.7 um2) | whole sign-off run 4 (goal) |
| Cells | about 23,000 placed, at most 46,000 | 15,037 synthesized, 22,347 placed and routed | whole sign-off run 4 |
| Routing, DRC, LVS | clean | pass (0 router violations) | whole sign-off run 4 |
| Static IR drop | at most 3% per rail | 2.19% (15.4 mV) with the bumps as sources | whole sign-off run 4 |
| Power | recorded | 93.1 mW on the bench workload (86.5 mW of it in the macros, an estimate from their typical-only views) | whole sign-off run 4 |
| Mutants | 85% and 70% | 96.7% (29 of 30) and 90% (18 of 20) | whole sign-off run 4, CI |
| Coverage | 90% lines and branches | 100% and 100% | whole sign-off run 4, CI |
| Views at a top | model and flat timing within 5 ps at the ports | **fails**: 958 of 1,092 port checks differ by more than 5 ps, the model optimistic (`runs/view_check.rst`) | `make view-check` on run J's views |

The plan's first estimate was 50,000 placed cells. The first synthesis at `WALK_CONTEXTS` = 24, the top of its accepted range, gave about 14,500 cells, and no accepted value comes near the estimate, so the planned size is corrected to about 23,000 placed cells, with a limit of 46,000 (see the specification, *Throughput*). Nothing was added to reach a size.

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), reference model (`model/`), full RTL with all 16 macros (`rtl/`), the self-checking testbench with twelve runs (`tb/`, vectors in `tests/cases/`) and its test plan (`doc/test_plan.rst`). The RTL is frozen at `bd10803` with the outline that 52% gives at its cell count (specification, *RTL freeze*).
- `signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants` passes in CI; coverage is 100% of lines and branches. A counter read in the first cycle after the management reset now catches the reset-value mutant of the acknowledge synchronizer. The three remaining survivors cannot be seen at the ports, and the test plan says why.
- Constraints for `func` and `shift`, the flow through placement, the bus plan and the floorplan check.
- Scan: each chain starts and ends at the ungated flop nearest its ports, and the flops of each clock gate go into a chain as one unit. Hold buffers at the tree stage fell from 2,185 (1,375 on scan paths, run H) to 819 (134 on scan paths). The tree stage counts the chain ends as port registers and moves a port register still 20 ps out to an ungated leaf nearby. Port skew went from 47.3 ps (run H) to 22.7 ps (run J) against 44.45 ps (`runs/closure_run_i.rst`).
- Slew at its source: repair at placement and global route aims 20% under the limits and puts a repeater at least every 80 um. Pins over the limit went from 18 at SS, 3 at TT and 12 at FF (run H) to 1 at FF, 0.8 ps over.
- Macro clocks: all 16 macros in the 40 to 50 ps window at the tree stage, and every macro pin meets setup and hold at SS and FF after routing (review R1).
- The ECO stage completes on the routed database from a fresh clone: extraction in a session of its own, repair, and detailed routing from the guides with 0 router violations (run J: 125 nets changed, 53 hold buffers, 5 slew buffers). The DRT-1231 stop of run H's tries came from routing changed nets among kept wires (`runs/closure_run_i.rst`).
- Routing, DRC and LVS pass; IR drop 2.19%; integration notes (`doc/integration.rst`), pin table and bus-route figures generated from the views and the routed database; latency measurements in the specification.

Open:

- Hold -2.3 ps at FF on one register-to-register path in run J. The ECO repaired hold to a 5 ps margin and routing every wire again took 7.3 ps from this path. A 10 ps margin (run K, on run I's route) added 149 hold buffers instead of 53 and came out worse on the flow's extraction (setup -19.8 ps at SS, hold -1.8 ps at FF), so the margin stays at 5 ps. A second repair round after the route from the guides, on its own extraction, is the next step (`runs/closure_run_i.rst`).
- Slew 320.8 ps at FF (320 ps limit) on `place8680/A`, a pin on a 49-load net behind a BUFx10. The ECO's own extraction read 289.9 ps there before its repair, above the 256 ps that the repair's 20% margin aims at, while the driver's own output (`place8681/Y`) read 72 ps. A scratch session that repeated the repair left the net as the ECO did, so the repair judges the driver and not the wire to this one load, which adds about 220 ps. The route from the guides then raised it to 320.8 ps. A repair of load-pin slew in the ECO is the next step.
- The timing models: the view check fails (958 of 1,092 port checks differ by more than 5 ps, the model optimistic). The causes are recorded (clock-to-output arcs carry the latest path only, the model has no derates, the data ports' driving cells are counted into the input arcs, and the model is written with an ideal clock edge); none is fixed.

## Release 1.0

Release 1.0 is commit `7cb04f5` (RTL `bd10803`). From a fresh clone of it with an empty `build/`, we ran `make signoff` (run J: the flow to GDS with the ECO stage, whole sign-off run 4 with `--record`, and the own checks), then `signoff run signoff/mvpn_disp.toml --release`, then `make` for the views. The release run ended `SIGNOFF FAIL` with 26 checks passed and the same two items failed, hold and slew. The design is not signed off at release, because of the two misses under *Open*, and the release goes on from run J's routed database. `make` built the views into `build/views`: GDS, LEF abstract (supply pins on M8 and M9), netlist, hand-off SDC, and a Liberty model and SPEF for SS, TT and FF, each corner in a session of its own. The fakeram views are typical-only, so every figure that rests on the macros (their timing at SS and FF, their power) is an estimate. The records are `runs/closure_run_i.rst` and `runs/signoff_run4.rst`, with the runs table in `runs/README.rst`.

The documents and records were brought up to date after the release, at the commit that carries this README. Since the release the flow is unchanged. The view check (`make view-check`) and the two pending rows were added after it.

## Tools

The project needs the machine's `signoff` command (version 1.6d was used), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick's `convert`. Only `signoff` decides sign-off; the scripts in `scripts/` cover targets it does not measure.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command: model self-checks, the bench with coverage and mutants, a four-state RTL simulation, the flow through placement, placed-design, floorplan and scan checks, and the early sign-off run. `.ci/run` installs what is missing and runs it. |
| `make bench` | The bench runs on the RTL through `signoff` |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | The later stages, each from the saved database of the one before |
| `make signoff` | Every stage to GDS as needed, then `signoff run` whole with `--record`, then the project's own checks |
| `make` | Everything to the hand-off views in `build/views` (GDS, LEF abstract, Liberty per corner, netlist, SDC, SPEF) |
| `make floorplan-check`, `make place-checks`, `make early` | Checks of the placed design |
| `make own-checks` | The project's own checks on the final database |
| `make power-sources` | Regenerates the `[power]` sources from the floorplan |
| `make cases` | Regenerates `tests/cases` from the model |
| `make image` | The layout picture in `runs/` |
| `make bench-contexts-11` | The bench's workload and long-list runs at `WALK_CONTEXTS` = 11 (not in CI) |
| `make view-check` | The views in a small top: the Liberty model against the flat netlist and SPEF at SS and FF |
| `make pin-table`, `make bus-routes` | The pin table of the integration notes from the LEF abstract, and the bus plan's routed figures from the final database |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
