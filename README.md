# mvpn_disp

`mvpn_disp` is the MVPN egress disposition engine of one egress pipeline of a provider-edge router. It takes parsed MPLS headers from the egress parser, pops the P2MP tunnel label (and the upstream-assigned label of an aggregate tunnel), finds the VRF and tunnel root PE in a 4-way context table, looks up (S,G) in an 8-way table, checks RPF, and walks the outgoing-interface list, sending one 128-bit replication request per list node. It is a flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), built around 16 fakeram macros in a 3.5:1 strip, with a register port on a 250 MHz management clock.

![Routed mvpn_disp (run H), 384 x 110 um core, supply nets hidden](runs/mvpn_disp_routed.png)

The design is **not signed off**. The RTL is frozen at `bd10803`. Run H (flow `7f28724` through detailed route) routed with no router violation, and its whole `signoff run` in both modes at SS, TT and FF (run 2, recorded into `runs/signoff.csv`) passed routing, DRC and LVS for the first time. Three checks stay open with small misses, because the ECO stage did not complete in this session and run H went to GDS without it: hold (-3.6 ps at FF on 4 scan-input endpoints), port skew (47.3 ps against 44.45 ps on 2 of 323 port registers at SS) and slew (18 pins at SS). Each is in `signoff/pending` with its figure (`runs/signoff_run2.rst`); `signoff run --only routing,drc,lvs,slack,clocks,electrical` against those rows on the same database ended `SIGNOFF PARTIAL` with routing, DRC and LVS passed and the three checks open, none failed. Figures below come from run H and whole sign-off run 2 unless a row says otherwise; the documents and records are at the commit that adds this paragraph, the flow that built run H at `7f28724` (the ECO stage changed after it and has not completed a run).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS | setup +5.7 ps at SS (routed, sign-off extraction, both modes) | whole sign-off run 2 |
| Hold | no violation at any corner | -2.1 ps at SS on 1 endpoint, -3.6 ps at FF on 4 (10.5 ps in all), all from `scan_in` to a scan input; TT passes | whole sign-off run 2 |
| Port registers near the mean clock arrival | within 5% of the period (44.45 ps) | 47.3 ps at SS on 2 of 323 port registers (mean 393.8 ps); TT and FF pass | whole sign-off run 2 |
| Clock-pin slew | at most 60 ps at TT | pass | whole sign-off run 2 |
| Macros ahead of their launching registers | 40 to 50 ps at FF (review R1) | every macro ahead at SS and FF on the routed database | `make check-clocks` on run H |
| Header interval | at most 2.0 cycles | 2.0 | bench `test=workload`, whole sign-off run 2 |
| Accept to first request | at most 16 cycles | 13 on the RTL and on the final netlist | bench; `make check-latency` on run H |
| Node gap | at most 4 cycles | 3 (4 with an OIF row write in the slot); 3 on the final netlist | bench; `make check-latency` on run H |
| Long lists | at most 1.0 cycle per node | 1.0 | bench `test=long_lists` |
| Gate simulation | every run from random starts and all ones | 24 of 24 items pass on the synthesized and the final netlist | whole sign-off run 2 |
| Scan | shift through every chain on the final netlist | 8 chains, 4,322 flops, 523 bits compared, pass | `make check-scan` on run H |
| Four-state | no unknown control output after reset | 0 unknown in 2,015 samples, RTL and final netlist | `make check-fourstate` on run H |
| Planned bus stages | meet setup at SS, routed | 27 stages, worst +157.5 ps | `make check-bus-slack` on run H |
| SLVT share | at most 35% of cells | 1.99% of 22,819 cells | `make check-vt-share` on run H |
| Utilization | 52% at the start | 51.9% at the frozen outline; 55.2% routed | `make place`; `make check-utilization` on run H |
| Outline | 3.5:1 | core 383.778 x 109.890 um, die 388.098 x 114.210 um | `make place`, `bd10803` |
| Cells | about 23,000 placed (at most 46,000) | 15,037 synthesized, 22,819 placed and routed | whole sign-off run 2 |
| Routing, DRC, LVS | clean | pass (0 router violations; DRC on the 94 windows drawn; LVS by tracing metal to pins, as the kit has no deck) | whole sign-off run 2 |
| Electrical | slew 320 ps, capacitance | 18 pins over the slew limit at SS (worst 441 ps), 3 at TT, 12 at FF; capacitance passes | whole sign-off run 2 |
| Static IR drop | at most 3% per rail | 2.05% (14.4 mV) with the bumps as sources | whole sign-off run 2 |
| Power | recorded | 92.5 mW on the bench workload | whole sign-off run 2 |
| Mutants | 85% and 70% | pass | whole sign-off run 2, CI |
| Coverage | 90% lines and branches | 100% and 100% | whole sign-off run 2, CI |

The plan's first estimate was 50,000 placed cells. The first synthesis at `WALK_CONTEXTS` = 24, the top of its accepted range, gave about 14,500 cells, and no accepted value comes near the estimate, so the planned size is corrected to about 23,000 placed cells, with a limit of 46,000 (see the specification, *Throughput*). Run H placed 22,819. Nothing was added to reach a size.

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), reference model (`model/`), full RTL with all 16 macros (`rtl/`), and the self-checking testbench with twelve runs (`tb/`, vectors in `tests/cases/`). The RTL is frozen at `bd10803` with the outline that 52% gives at its cell count (specification, *RTL freeze*).
- `signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants` passes in CI; coverage is 100% of lines and branches.
- Constraints for `func` and `shift`, the flow through placement, scan swap and eight stitched chains, the bus plan and the floorplan check.
- Routability: the cluster of run E came from the station step, which had packed the OIF walk's 864 field registers to about 100% above OIF bank 0 and whose follow-up placement never ran. The registers are now spread on a lattice and the placement runs (`runs/placement_stations.rst`); global routing then has no overflow at a 30% reduction. The context macros now stand two M4 tracks apart, since abutted they left one pin of each upper macro too near the lower one's blockage (`runs/route_run_f.rst`). Run H routed to 0 router violations in one uncapped route, and sign-off's routing, DRC and LVS pass.
- Clock tree: halfway repeaters on port leaves more than 80 um from their driver, and moves up to three levels of the tree. Port skew on the extracted route went from 72.1 ps (run E) to 47.3 ps.
- A whole sign-off run on a routed, streamed database in both modes (run 2), the project's own checks on it (all 7 pass), and the hand-off views (`make views`: GDS, LEF abstract, netlist, SDC, Liberty and SPEF for SS, TT and FF, one session a corner).

Open:

- ECO stage: not completed. Its tries are in `runs/route_run_f.rst`: routing changed nets among kept wires failed because the same session's extraction had stripped the wires' patches; routing everything again worked but its database was written after extraction and lost its patches; the committed stage (extraction in its own session, changed nets only) stopped on DRT-1231. The retry for DRT-1231 that the stage now has has not run. So `make signoff` and `make` from a clean checkout run that untried stage on the way to GDS.
- The three misses of run H without an ECO: hold -3.6 ps at FF (4 endpoints, `scan_in` to a scan input), port skew 47.3 ps on 2 port registers at SS, slew on 18 pins at SS. The ECO stage is meant to close all three (its extraction read the port leaves at up to +42.4 ps, so the skew miss needs a tree-stage change as well).

## Tools

The project needs the machine's `signoff` command (version 1.6d was used), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and ImageMagick's `convert`. Only `signoff` decides sign-off; the scripts in `scripts/` cover targets it does not measure.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command: model self-checks, the bench with coverage and mutants, a four-state RTL simulation, the flow through placement, placed-design, floorplan and scan checks, and the early sign-off run. `.ci/run` installs what is missing and runs it. |
| `make bench` | The bench runs on the RTL through `signoff` |
| `make place` | Synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | The later stages, each from the saved database of the one before |
| `make signoff` | Every stage to GDS as needed, then `signoff run` whole, then the project's own checks |
| `make` | Everything to the hand-off views in `build/views` (GDS, LEF abstract, Liberty per corner, netlist, SDC, SPEF) |
| `make floorplan-check`, `make place-checks`, `make early` | Checks of the placed design |
| `make own-checks` | The project's own checks on the final database |
| `make power-sources` | Regenerates the `[power]` sources from the floorplan |
| `make cases` | Regenerates `tests/cases` from the model |
| `make image` | The layout picture in `runs/` |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
