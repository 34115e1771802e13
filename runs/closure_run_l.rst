Closing run L: load-pin slew and hold after the ECO route
=========================================================

Run J (release 1.0) left two misses at sign-off, both made by the ECO stage's route from the guides. The stage repaired hold to its 5 ps margin and then routed every signal net again, which took 7.3 ps from one register path (hold -2.3 ps at FF). Its repair also left one 49-load net whose far loads were slow, and the new route raised one of them over the limit (``place8680/A``, 320.8 ps at FF against 320 ps). Run L adds two steps to the ECO stage and otherwise repeats run J.

Slow loads on resistive nets
----------------------------

``repair_design`` judges a net by the slew at its driver. In sign-off's FF extraction of run J, net ``net8680`` has 8.3 kOhm of wire in 232 segments and 24.2 fF, spread over 36 x 22 um around a BUFx10 (``place8681``). Before the ECO's repair the driver's output read 72 ps and the far loads up to 289.9 ps, so the repair saw nothing to do. On run J's routed database the loads ran from 99 ps near the driver to 320.8 ps at the east end.

The repair round now reads the slew at every data load pin on the extracted route (``flow/eco_slew.tcl``). Where some loads of a net are over the library's 320 ps less the flow's 20% slew margin (256 ps) and others are not, a new BUFx6f at the slow loads' centroid takes them over. A net whose every load is slow is left to ``repair_design``. The buffers go in ahead of the route from the guides, so the route takes them in. On run L's extraction before the repair (identical to run J's, see below) it split six nets:

.. code-block:: text

   ECO LOAD SLEW net11559: driver load_slew11560/Y, 18 of 70 loads over 256 ps (worst 299.6 ps)
   ECO LOAD SLEW net8680: driver place8681/Y, 21 of 49 loads over 256 ps (worst 289.9 ps)
   ECO LOAD SLEW net8681: driver place8682/Y, 10 of 66 loads over 256 ps (worst 258.6 ps)
   ECO LOAD SLEW _02491_: all 2 loads slow, left to repair_design
   ECO LOAD SLEW net10864: driver place10865/Y, 38 of 87 loads over 256 ps (worst 288.3 ps)
   ECO LOAD SLEW net10867: driver place10868/Y, 25 of 85 loads over 256 ps (worst 286.9 ps)
   ECO LOAD SLEW _04713_: driver _19539_/Y, 1 of 2 loads over 256 ps (worst 260.8 ps)

Five of the six lie in one patch (x 288 to 324 um, y 86 to 108 um) and drive 49 to 87 loads each.

Hold after the route
--------------------

A second round after the route from the guides reads the repair round's extraction of the new route. We first tried the obvious round, the same repairs followed by routing only the nets they change among the kept wires, on a copy of run J's routed database at four threads. It changed 18 nets (two splits and the hold path), and the router then worked over the whole block: its first pass took 18 min 18 s and left 601 violations (331 M2 and 162 M1 spacing among them), and we stopped it in its second pass. That is no cheaper than the full route and would move slack again.

The round (``flow/eco_touchup.tcl``) therefore mends hold without touching a wire. A cell on a path with less than 3 ps of hold moves to the next slower threshold voltage (SLVT to LVT, LVT to RVT), one cell a path a pass, nearest the endpoint first, and only where its output keeps 50 ps of setup slack. The ASAP7 flavours of a cell differ only in the implant layer, so every pin and wire stays in place and the extraction still holds. On a copy of run J's routed database one swap was enough:

.. code-block:: text

   ECO touch-up before, fast: setup WNS 212.2 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -2.3 ps
   ECO TOUCH-UP pass 1: place7453 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_ctx_lookup.write_data[12]$_SDFF_PN0_/D (hold -2.3 ps)
   ECO touch-up after, fast: setup WNS 212.2 ps TNS 0.0 ps, hold WNS 1.9 ps TNS 0.0 ps

The round also lists every load pin over 320 ps, without repairing it. No sign-off run was made on that trial database.

Run L
-----

Run L is a fresh clone of ``8379697`` with an empty ``build/``, which ran ``make route BACKEND_CORES=8 ROUTE_CORES=8``. Its ``3_place.odb`` and ``5_3_fillcell.odb`` are byte for byte those of run J. The clone then pulled ``a346a78``, which changes the ECO stage's scripts, the views flow and documents but nothing that the stages up to routing read, and ran ``make signoff BACKEND_CORES=8 ROUTE_CORES=8`` (the ECO stage, finish, whole sign-off run 5 with ``--record``, the own checks) and ``make`` (the views). ``3fe9253`` adds only run L's recorded figures (``runs/signoff.csv``) and is release 1.1. A trial of the repair round on another copy of run J's database was stopped by the kernel's out-of-memory killer while three routers ran at once, and was not repeated, because run L repeats it.

The ECO stage of run L:

.. code-block:: text

   ECO before, slow: setup WNS 43.6 ps TNS 0.0 ps, hold WNS 9.3 ps TNS 0.0 ps
   ECO before, fast: setup WNS 208.3 ps TNS 0.0 ps, hold WNS -8.4 ps TNS -34.4 ps
   ECO LOAD SLEW 6 nets split
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   ECO 127 nets changed
   [INFO DRT-0199]   Number of violations = 0.        (route from the guides, 32 min 43 s)
   ECO after, slow: setup WNS 40.6 ps TNS 0.0 ps, hold WNS 15.2 ps TNS 0.0 ps
   ECO after, fast: setup WNS 203.2 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps
   ECO TOUCH-UP 0 cells moved to a slower threshold voltage
   ECO TOUCH-UP 0 load pins over 320 ps
   ECO TOUCH-UP nothing changed, database kept

The port-clock step added two delay buffers as in run J. The new route came out better than run J's for setup (+40.6 against +19.2 ps at SS), and the touch-up round had nothing to do.

Whole sign-off run 5
--------------------

.. code-block:: text

   SIGNOFF PASS mvpn_disp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 of 7 failed

``lock`` is not applicable in a clone, which has no lock folder beside it; ``signoff run --only lock`` passes in the repository. ``record`` wrote 28 figures to ``runs/signoff.csv``. The release run on the same database (``signoff run signoff/mvpn_disp.toml --release``) ended ``SIGNOFF PASS mvpn_disp: 28 passed``, with ``record`` now compared.

.. list-table:: Run J (whole sign-off run 4) against run L (whole sign-off run 5)
   :header-rows: 1

   * - Figure
     - Run J
     - Run L
   * - Setup, func, SS / TT / FF (ps)
     - +19.2 / +162.1 / +216.4
     - +44.3 / +156.3 / +207.8
   * - Hold, SS / TT / FF (ps)
     - +12.6 / +10.5 / -2.3
     - +13.9 / +11.2 / +2.3
   * - Worst slew (ps, limit 320)
     - 320.8 at FF (``place8680/A``)
     - 259.8 at SS (``eco_slew_buf_613440/A``)
   * - Port skew (ps, limit 44.45)
     - 22.7
     - 21.9
   * - Clock-pin slew at TT (ps, limit 60)
     - 46.8
     - 47.1
   * - Placed cells / cell area (um2)
     - 22,347 / 3,476.9
     - 22,348 / 3,476.4
   * - Wire length (um)
     - 308,959
     - 308,997
   * - Power (mW) / IR drop
     - 93.07 / 2.19%
     - 93.07 / 2.195% (15.4 mV)

The worst paths:

.. code-block:: text

   setup/func/SS  +44.3 ps  u_oif_walk.node_context[1]$_DFF_P_/QN to u_rep_egress.rep_data[8]$_DFFE_PP_/D
   hold/func/SS   +13.9 ps  scan_in[0] to u_sg_station1.bank_ce[1]$_SDFF_PP0_/SI
   hold/func/FF    +2.3 ps  hdr_data[59] to u_hdr_ingress.second_label[15]$_SDFFE_PP0P_/D
   output_hold/FF +46.4 ps  u_sg_station1.bank_we[1]$_SDFF_PP0_/QN to scan_out[0]

The own checks passed on the same database: four-state on RTL and netlist, scan (8 chains, 4,322 flops, 537 bits), latency (13 cycles to the first request, node gap 3), SLVT share 2.03%, utilization 55.4%, macro clocks at SS and FF, and the bus stages (worst +178.9 ps over 27 stages). At FF the macros are clocked 44.3 to 67.8 ps ahead of their launching registers, and every macro input has at least +313.4 ps of setup (SS) and +22.6 ps of hold (FF).

Weaknesses and what was not done
--------------------------------

- Hold at FF has 2.3 ps to spare, on a header input. The ECO's sessions read the flow's copy of the constraints, whose input delays refer to the reference register chosen when the tree was built (``u_sg_station1.index[7]``, 205.4 ps at FF), while sign-off reads the committed constraints afresh and takes ``u_oif_walk.g_context[8].fields[22]`` (201.6 ps). The ECO therefore read this path at +6.1 ps and the whole block at +4.6 ps, and its 3 ps touch-up margin did not apply. Reading the committed constraints in the ECO's sessions, as the tree stage and the views flow do, is the next step; it was not made, because the run had passed.
- The touch-up round was seen to work on a copy of run J only. In run L it had nothing to do.
- A split buffer is placed at the centroid of its loads and legalized; its input wire is whatever the route from the guides makes of it. Run L's worst slew (259.8 ps at SS) is at the input of one of them.
- Run L ran the stages up to routing at ``8379697`` and the rest at ``a346a78``; the two commits agree in every file that those stages read, and their databases are identical to run J's. Run M is one ``make signoff BACKEND_CORES=8 ROUTE_CORES=8`` from a fresh clone of ``3fe9253`` with an empty ``build/``. Its ``5_3_fillcell.odb`` is again byte for byte run J's, its ECO stage printed the same lines as run L's, and whole sign-off run 6 ended ``SIGNOFF PASS mvpn_disp: 27 passed`` with the own checks 7 of 7, its 28 recorded figures equal to run L's (``runs/signoff.csv`` unchanged). It took 1 h 42 min on an otherwise quiet machine.
