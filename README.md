# mvpn_disp

`mvpn_disp` is the MVPN egress disposition engine of one egress pipeline of a provider-edge router. It takes parsed MPLS headers from the egress parser, pops the P2MP tunnel label (and the upstream-assigned label of an aggregate tunnel), finds the VRF and tunnel root PE in a 4-way context table, looks up (S,G) in an 8-way table, checks RPF, and walks the outgoing-interface list, sending one 128-bit replication request per list node. It is a flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), built around 16 fakeram macros in a 3.5:1 strip, with a register port on a 250 MHz management clock.

![Routed mvpn_disp, run L (release 1.1), 384 x 110 um core](runs/mvpn_disp_routed.png)

The design is **signed off**. Release 1.1 (commit `3fe9253`, run L) routed to GDS with 0 router violations, and the whole `signoff run` in both modes at SS, TT and FF ended `SIGNOFF PASS` with 27 checks passed (whole sign-off run 5, `--record`), as did the release run with `--release` (28 passed). `lock` is not applicable in a clone, which has no lock folder beside it, and `signoff run --only lock` passes in the repository. The project's own checks pass 7 of 7 on the same database. The figures below come from run L and whole sign-off run 5 (`runs/closure_run_l.rst`) unless a row says otherwise; this README and the records were written after the run, at the commit that carries them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS | setup +44.3 ps at SS (routed, sign-off extraction, `func`); +156.3 at TT, +207.8 at FF; `shift` +493.6 at SS | whole sign-off run 5 |
| Hold | no violation at any corner | +13.9 ps at SS, +11.2 at TT, +2.3 at FF (`hdr_data[59]` to `u_hdr_ingress.second_label[15]`), both modes | whole sign-off run 5 |
| Port registers near the mean clock arrival | within 5% of the period (44.45 ps) | 21.9 ps at worst, every corner (mean 393.6 ps at SS) | whole sign-off run 5 |
| Clock-pin slew | at most 60 ps at TT | 47.1 ps | whole sign-off run 5 |
| Slew and capacitance | 320 ps; Liberty's load limits | worst slew 259.8 ps (SS), worst load 12.1 fF of 23.04 | whole sign-off run 5 |
| Macros ahead of their launching registers | 40 to 50 ps at FF (review R1) | all 16 in the window at the tree stage (40.3 to 50.0 ps, run J's tree); routed 44.3 to 67.8 ps at FF, every macro input with +22.6 ps of hold or more at FF and +313.4 ps of setup at SS | tree stage of run J; `make check-clocks` on run L |
| Header interval | at most 2.0 cycles | 2.0 | bench `test=workload` |
| Accept to first request | at most 16 cycles | 13 for every forwarded header (minimum, mean and maximum), RTL and final netlist | bench; `make check-latency` on run L |
| Node gap | at most 4 cycles | 3 in every OIF bank; 4 behind an OIF row write in long lists | bench; `make check-latency` on run L |
| Long lists | at most 1.0 cycle per node | 1.0 | bench `test=long_lists` |
| Gate simulation | every run from random starts and all ones | 24 of 24 items pass on the synthesized and the final netlist | whole sign-off run 5 |
| Scan | shift through every chain on the final netlist | 8 chains, 4,322 flops, 537 bits compared, pass | `make check-scan` on run L |
| Four-state | no unknown control output after reset | 0 unknown in 2,015 samples, RTL and final netlist | `make check-fourstate` on run L |
| Planned bus stages | meet setup at SS, routed | 27 stages, worst +178.9 ps | `make check-bus-slack` on run L |
| SLVT share | at most 35% of cells | 2.03% of 22,348 cells | `make check-vt-share` on run L |
| Utilization | 52% at the start | 51.9% at the frozen outline; 55.4% routed | `make place`; `make check-utilization` on run L |
| Outline | 3.5:1, die held to 44,324.7 um2 | core 383.778 x 109.890 um, die 388.098 x 114.210 um (44,324.7 um2) | whole sign-off run 5 (goal) |
| Cells | about 23,000 placed, at most 46,000 | 15,037 synthesized, 22,348 placed and routed | whole sign-off run 5 |
| Routing, DRC, LVS | clean | pass (0 router violations) | whole sign-off run 5 |
| Static IR drop | at most 3% per rail | 2.195% (15.4 mV) with the bumps as sources | whole sign-off run 5 |
| Power | recorded | 93.07 mW on the bench workload (86.5 mW of it in the macros, an estimate from their typical-only views) | whole sign-off run 5 |
| Mutants | 85% and 70% | 96.7% (29 of 30) and 90% (18 of 20) | whole sign-off run 5, CI |
| Coverage | 90% lines and branches | 100% and 100% | whole sign-off run 5, CI |
| Views at a top | model and flat timing within 5 ps at the ports | **fails at SS**: 163 of 1,092 port checks differ by 5.0 to 7.1 ps, all at SS; FF within 2.5 ps (`runs/view_check.rst`) | `make view-check` on run L's views |

The plan's first estimate was 50,000 placed cells. The first synthesis at `WALK_CONTEXTS` = 24, the top of its accepted range, gave about 14,500 cells, and no accepted value comes near the estimate, so the planned size is corrected to about 23,000 placed cells, with a limit of 46,000 (see the specification, *Throughput*). Nothing was added to reach a size.

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), reference model (`model/`), full RTL with all 16 macros (`rtl/`), the self-checking testbench with twelve runs (`tb/`, vectors in `tests/cases/`) and its test plan (`doc/test_plan.rst`). The RTL is frozen at `bd10803` with the outline that 52% gives at its cell count (specification, *RTL freeze*).
- `signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants` passes in CI; coverage is 100% of lines and branches. The three remaining mutant survivors cannot be seen at the ports, and the test plan says why.
- Constraints for `func` and `shift`, the flow through placement, the bus plan and the floorplan check.
- Scan: each chain starts and ends at the ungated flop nearest its ports, and the flops of each clock gate go into a chain as one unit. Hold buffers at the tree stage fell from 2,185 (1,375 on scan paths, run H) to 819 (134 on scan paths). Port skew went from 47.3 ps (run H) to 21.9 ps (run L) against 44.45 ps (`runs/closure_run_i.rst`).
- Slew: repair at placement and global route aims 20% under the limits and puts a repeater at least every 80 um, and the ECO now splits a net whose far loads are over 256 ps on the extracted route, which `repair_design` misses because it judges the driver (six nets in run L). Worst slew 259.8 ps, against 441 ps in run H and 320.8 ps in run J (`runs/closure_run_l.rst`).
- Hold: the ECO repairs hold to 5 ps before its route from the guides, and a touch-up round after the route moves cells on any path under 3 ps to a slower threshold voltage, which leaves every wire in place. In run L the route left +4.6 ps on the flow's reading and the round had nothing to do; on a copy of run J it turned -2.3 ps into +1.9 ps with one swap.
- Macro clocks: all 16 macros in the 40 to 50 ps window at the tree stage, and every macro pin meets setup and hold at SS and FF after routing (review R1).
- Routing, DRC, LVS, IR drop, integration notes (`doc/integration.rst`), pin table and bus-route figures, latency measurements in the specification.
- The views flow writes the hand-off SDC without driving cells, models written for the pin slews of a top, setup and hold arcs taken from the derated block, and an early model per corner for minimum delays (`runs/view_check.rst`).

Open:

- The view check fails at SS (163 of 1,092 port checks on run L's views, differences of 5.0 to 7.1 ps). The clock pin's 14.7 fF sits along the block's wire to its first clock buffers, while a Liberty pin holds it as one lumped load at the top's driver, which delays the model view's block clock by about 5 ps at SS. A top that times the links from the models at SS should allow 7 ps, or time them flat. A shorter wire from the clock pin to the first tree buffer would shrink the error; it is a change to the tree and was not made.
- Hold at FF has 2.3 ps to spare on a header input. The ECO's sessions read the flow's copy of the constraints, whose input delays refer to the reference register chosen when the tree was built, so the ECO read this path 3.8 ps better than sign-off does. Reading the committed constraints in the ECO is the next step (`runs/closure_run_l.rst`).
- The fakeram views are typical-only, so every figure that rests on the macros (their timing at SS and FF, their power) is an estimate.

## Release 1.1

Release 1.1 is commit `3fe9253` (RTL `bd10803`). Run L built it from a fresh clone with an empty `build/`: `make route` at `8379697`, whose databases up to routing are byte for byte those of run J, then `make signoff` at `a346a78` (the ECO stage with the slew split and the touch-up round, finish, whole sign-off run 5 with `--record`, the own checks), then `signoff run signoff/mvpn_disp.toml --release` and `make` for the views. `3fe9253` adds only run L's recorded figures to `a346a78`. Both sign-off runs ended `SIGNOFF PASS`. `make` built the views into `build/views`: GDS, LEF abstract (supply pins on M8 and M9), netlist, hand-off SDC, late and early Liberty models and SPEF for SS, TT and FF, each corner in a session of its own. Run M, one `make signoff` from a fresh clone of `3fe9253` with an empty `build/`, ended `SIGNOFF PASS` with 27 checks passed and the own checks 7 of 7 (whole sign-off run 6), every recorded figure equal to run L's, in 1 h 42 min.

Release 1.0 (`7cb04f5`, run J) was not signed off: hold -2.3 ps at FF and slew 320.8 ps at FF (`runs/closure_run_i.rst`, `runs/signoff_run4.rst`).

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
| `make` | Everything to the hand-off views in `build/views` (GDS, LEF abstract, late and early Liberty per corner, netlist, SDC, SPEF) |
| `make floorplan-check`, `make place-checks`, `make early` | Checks of the placed design |
| `make own-checks` | The project's own checks on the final database |
| `make power-sources` | Regenerates the `[power]` sources from the floorplan |
| `make cases` | Regenerates `tests/cases` from the model |
| `make image` | The layout picture in `runs/` |
| `make bench-contexts-11` | The bench's workload and long-list runs at `WALK_CONTEXTS` = 11 (not in CI) |
| `make view-check` | The views in a small top: the Liberty models against the flat netlist and SPEF at SS and FF |
| `make pin-table`, `make bus-routes` | The pin table of the integration notes from the LEF abstract, and the bus plan's routed figures from the final database |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
