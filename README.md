# mvpn_disp

`mvpn_disp` is the MVPN egress disposition engine of one egress pipeline of a provider-edge router. It takes parsed MPLS headers from the egress parser, pops the P2MP tunnel label (and the upstream-assigned label of an aggregate tunnel), finds the VRF and tunnel root PE in a 4-way context table, looks up (S,G) in an 8-way table, checks RPF, and walks the outgoing-interface list, sending one 128-bit replication request per list node. It is a flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), built around 16 fakeram macros in a 3.5:1 strip, with a register port on a 250 MHz management clock.

![Routed mvpn_disp (first routed run, capped route), 384 x 110 um core, supply nets hidden](runs/mvpn_disp_routed.png)

The design is **not signed off**. The RTL is frozen at `bd10803`. The first full pass reached GDS on a detailed route capped at four router iterations (run E), and one whole `signoff run` in both modes at SS, TT and FF ended `SIGNOFF FAIL` with 20 checks passed and structure, crossings, routing, drc, lvs, slack, clocks, electrical and record failed; a second run with `--record` wrote `runs/signoff.csv` with the same figures. Every failing check is listed in `signoff/pending` (`runs/signoff_run1.rst`). Each figure below names the run that made it; run records are in `runs/` (table in `runs/README.rst`). Figures come from run E (RTL `bd10803`, flow of `e97d7f2`, the route capped on the command line) unless a row says otherwise.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS | setup -15.0 ps at SS on 3 endpoints (routed, extracted, no ECO); -50.7 ps at global route | whole sign-off run 1; run E |
| Hold | no violation at any corner | -22.2 ps at SS and TT (scan inputs), -20.4 ps at FF on 159 endpoints (header inputs); 1,645 + 818 hold buffers | whole sign-off run 1 |
| Port registers near the mean clock arrival | within 5% of the period (44.45 ps) | 72.1 ps at SS, 70.6 at TT, 66.7 at FF (header registers late; mean 461.2 ps at SS); within 39 ps on the tree stage's estimate | whole sign-off run 1; `runs/clock_tree_ports.rst` |
| Clock-pin slew | at most 60 ps at TT | 61.2 ps on 6 of 4,332 pins | whole sign-off run 1 |
| Macros ahead of their launching registers | 40 to 50 ps at FF (review R1) | every macro ahead at SS and FF on the routed database; in the tree stage the eight (S,G) macros at 40.1 to 45.8 ps, the context table at 23.3 to 35.4 ps and the OIF banks at 54.9 to 55.8 ps | `make check-clocks`; tree stage `MACRO OFFSET` |
| Header interval | at most 2.0 cycles | 2.0 | bench `test=workload`, whole sign-off run 1 |
| Accept to first request | at most 16 cycles | 13 on the RTL and on the final netlist | bench; `make check-latency` on run E's final netlist |
| Node gap | at most 4 cycles | 3 (4 with an OIF row write in the slot); 3 on the final netlist | bench; `make check-latency` |
| Long lists | at most 1.0 cycle per node | 1.0 | bench `test=long_lists` |
| Gate simulation | every run from random starts and all ones | all 12 runs pass on the synthesized and the final netlist from 3 random starts and all ones | whole sign-off run 1 |
| Scan | shift through every chain on the final netlist | 8 chains, 4,322 flops, 523 bits compared, pass | `make check-scan` |
| Four-state | no unknown control output after reset | 0 unknown in 2,015 samples, RTL and final netlist | `make check-fourstate` |
| Planned bus stages | meet setup at SS, routed | 27 stages, worst +47.4 ps from the routed parasitics | `make check-bus-slack` |
| SLVT share | at most 35% of cells | 3.46% of 21,949 cells | `make check-vt-share` |
| Utilization | 52% at the start | 51.9% at the frozen outline; 55.4% routed | `make place`; `make check-utilization` |
| Outline | 3.5:1 | core 383.778 x 109.890 um, die 388.098 x 114.210 um | `make place`, `bd10803` |
| Cells | about 50,000 placed | 15,037 synthesized, 21,949 placed and routed | whole sign-off run 1 |
| Routing, DRC, LVS | clean | 774 router violations, 11 DRC rules broken on the windows drawn, 34 shorts, all in one cluster over the OIF walk's contexts | whole sign-off run 1 |
| Static IR drop | at most 3% per rail | 2.22% (15.6 mV) with the bumps as sources | whole sign-off run 1 |
| Power | recorded | 92.7 mW on the bench workload | whole sign-off run 1 |
| Mutants | 85% and 70% | pass (survivor: a synchronizer's reset value) | whole sign-off run 1, CI |
| Coverage | 90% lines and branches | 100% and 100% | whole sign-off run 1, CI |

The design is far below the planned 50,000 cells. `WALK_CONTEXTS` is 24, the top of its accepted range, and no accepted value reaches the planned size (see the specification, *Throughput*). Nothing was added to reach a size.

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), reference model (`model/`), full RTL with all 16 macros (`rtl/`), and the self-checking testbench with twelve runs (`tb/`, vectors in `tests/cases/`). The RTL is frozen at `bd10803` with the outline that 52% gives at its cell count (specification, *RTL freeze*).
- `signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants` passes in CI; coverage is 100% of lines and branches.
- Constraints for `func` and `shift`, the flow through placement, scan swap and eight stitched chains, the bus plan and the floorplan check.
- The clock tree stage: macros taken off the tree and hung back ahead of their launching registers, repeaters where the builder hung leaf buffers far from their H-tree buffer, and the port registers' leaves set against the mean arrival (`runs/clock_tree_ports.rst`).
- A first routed and streamed `mvpn_disp` and one whole sign-off run in both modes, its failing items in `signoff/pending` (`runs/signoff_run1.rst`). The project's own checks all passed on that database (`make own-checks`).
- Flow targets for every stage (`make route`, `eco`, `finish`, `views`, `signoff`), with the chip's bumps as `[power]` sources generated from the floorplan (`make power-sources`).

Open:

- Routability: detailed routing does not converge over the OIF walk's contexts (x 280 to 295 um, y 87 to 96 um), where global routing at a 35% reduction overflows (`runs/route_run_e.rst`). The first GDS comes from a route capped at four iterations, passed on the command line; the committed flow routes uncapped and has not finished. Routing, DRC and LVS fail there.
- Timing: the ECO stage has not run; setup -15.0 ps, hold misses at all corners, 868 slew pins at SS. Port skew is 72.1 ps against 44.45 ps because the header registers come late once routed, and four macro pairs miss the 40 to 50 ps window.
- Mended after the whole run and checked with `--only` on the same database, not yet by a whole run: structure (the 115 unread inputs are header bits that the interface ignores, now under `[[allow]]`) and crossings (a qualified entry for the counter select).
- `make signoff` and `make views` have not run end to end: the views scripts ran only on a global-route database (abstract and SDC), and `make signoff` depends on the uncapped route. `build/views` is not made.
- The floorplan check passes at the committed pin constraints; the routed database of run E still has `scan_en` a few nm past the middle third (the check's line: `scan_en on the north edge at 258.7 um, planned north 129.4 to 258.7 um`), as placed before `97ab5d6`.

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
