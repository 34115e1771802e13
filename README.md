# mvpn_disp

`mvpn_disp` is the MVPN egress disposition engine of one egress pipeline of a provider-edge router. It takes parsed MPLS headers from the egress parser, pops the P2MP tunnel label (and the upstream-assigned label of an aggregate tunnel), finds the VRF and tunnel root PE in a 4-way context table, looks up (S,G) in an 8-way table, checks RPF, and walks the outgoing-interface list, sending one 128-bit replication request per list node. It is a flat block in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C), built around 16 fakeram macros in a 3.5:1 strip, with a register port on a 250 MHz management clock.

![Placed mvpn_disp, 383 x 110 um core, supply straps hidden](runs/mvpn_disp_placed.png)

The design is **not signed off**. The RTL is frozen at `bd10803`. The block is placed, clock-tree built and globally routed at that RTL; detailed routing has not yet ended clean, so there is no GDS and no whole sign-off run yet. Each figure below names the run or commit that made it; run records are in `runs/` (table in `runs/README.rst`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS | setup -50.7 ps at SS at global route (one header register, 335 ps input slew); +22.6 ps in run D, whose port registers missed the mean | run E, run D, `e97d7f2` |
| Hold | no violation at any corner | -3.3 ps at FF at global route, after 1,645 + 818 hold buffers | run E |
| Port registers near the mean clock arrival | within 5% of the period (44 ps) | 459.3 to 535.8 ps at SS against a mean of 496.5 ps (-37 to +39 ps), 260.1 to 338.5 ps at FF against 299.3 ps, after the tree stage (estimated parasitics) | run E, `make check-clocks` |
| Macros ahead of their launching registers | 40 to 50 ps at FF (review R1) | every macro ahead; the eight (S,G) macros at 40.1 to 45.8 ps, the context table at 23.3 to 35.4 ps and the OIF banks at 54.9 to 55.8 ps | run E tree stage (`MACRO OFFSET`) |
| Header interval | at most 2.0 cycles | 2.0 | bench `test=workload`, RTL `bd10803` |
| Accept to first request | at most 16 cycles | 13 on the RTL; 13 on the netlist after global route | bench; `make check-latency` on run E's global-route netlist |
| Node gap | at most 4 cycles | 3 (4 with an OIF row write in the slot); 3 on the global-route netlist | bench; `make check-latency` |
| Long lists | at most 1.0 cycle per node | 1.0 | bench `test=long_lists`, RTL |
| Gate simulation | every run from random starts and all ones | all 12 runs pass on the synthesized netlist of `bd10803` from 3 random starts and all ones; the final netlist is not made, so the check fails its final-netlist item | `signoff --only gatesim,size` |
| Scan | eight chains, shift through every chain | 8 chains, 4,322 flops, shift compared on the global-route netlist | `make check-scan`, run E |
| Four-state | no unknown control output after reset | 0 unknown in 2,015 samples, RTL and global-route netlist | `make check-fourstate`, run E |
| Starting utilization | 52% | 51.9% at the frozen outline | `make place`, `bd10803` |
| Outline | 3.5:1 | core 383.778 x 109.890 um, die 388.098 x 114.210 um | `make place`, `bd10803` |
| Cells | about 50,000 placed | 15,037 synthesized at `bd10803` (sign-off's count, 14,521 against its planned-size ceiling) | `signoff --only size` |
| Routing | clean | not clean: stopped at 521 router violations in the sixth iteration | run E (`runs/route_run_e.rst`) |
| Static IR drop, DRC, LVS, power | 3% per rail; clean | not run (no GDS) | |
| Mutants | 85% and 70% | 93.3% (28/30) and 90% (18/20) | `signoff --only mutants`, CI |
| Coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage`, CI |

The design is far below the planned 50,000 cells. `WALK_CONTEXTS` is 24, the top of its accepted range, and no accepted value reaches the planned size (see the specification, *Throughput*). Nothing was added to reach a size.

## What is closed and what is open

Closed:

- Specification, interface and review table (`doc/`), reference model (`model/`), full RTL with all 16 macros (`rtl/`), and the self-checking testbench with twelve runs (`tb/`, vectors in `tests/cases/`). The RTL is frozen at `bd10803` with the outline that 52% gives at its cell count (specification, *RTL freeze*).
- `signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants` passes in CI; coverage is 100% of lines and branches.
- Constraints for `func` and `shift`, the flow through placement, scan swap and eight stitched chains, the bus plan and the floorplan check.
- The clock tree stage: macros taken off the tree and hung back ahead of their launching registers, repeaters where the builder hung leaf buffers far from their H-tree buffer, and the port registers' leaves set against the mean arrival (`runs/clock_tree_ports.rst`).
- Flow targets to GDS and beyond exist (`make route`, `eco`, `finish`, `views`, `signoff`), with the chip's bumps as `[power]` sources generated from the floorplan (`make power-sources`).

Open:

- Detailed routing does not converge in useful time on this floorplan: the spine above the macros and the channel mouths are crowded (`runs/mvpn_disp_congestion.png`). The routability work comes next, judged at global route with a stricter resource reduction. Until the route is clean there is no ECO run, GDS, hand-off views or whole sign-off run, and `make signoff` has not run.
- Hold (-3.3 ps at FF) and setup (-50.7 ps at SS) at global route are left for the ECO stage on the routed database.
- Four macro pairs miss the 40 to 50 ps window at FF: the context table (23.3 to 35.4 ps) and the OIF banks (54.9 to 55.8 ps).
- The project's own checks on the final database (`make own-checks`) have run only on the global-route netlist (scan, four-state, latency) and the tree-stage database (clocks).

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
