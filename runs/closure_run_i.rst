Closure run I: chain ends, scan order by clock gate, port sinks and slew margin
==============================================================================

Run H routed clean and left three small misses at sign-off (whole sign-off run 2): hold at two chain inputs, port skew on the first flop of chain 4, and slew on 18 pins at SS. Run I (flow ``0906c8d`` and ``ddb9647``, RTL ``bd10803``) puts every fix that we could justify into one run and judges it at the tree stage and at global route. It started from run H's global placement, since nothing ahead of the scan stitch changed.

Hold and port skew at the chain ends
------------------------------------

Run H's misses were all at chain ends. The chains were cut in seven slices from west to east and each ran from the column farthest from its ports to the nearest, so the first flop of chains 3 and 4 stood in the walk station, up to 90 um east of the port slots, on a leaf that came 40 to 50 ps after the mean. Sign-off read:

.. code-block:: text

   hold   scan_in[4] -> u_oif_walk.g_context[6].fields[33]/SI   -3.6 ps  FF
   hold   scan_in[3] -> u_oif_walk.g_context[1].fields[32]/SI   -2.1 ps  SS
   clocks u_oif_walk.g_context[6].fields[33]/CLK  47.3 ps from the mean (at most 44.45)  SS

Each chain now starts and ends on the ungated flop nearest its own ports, so that the ends hang on leaves of the main tree. The tree stage counts the chain ends as port registers, and a port register still more than 20 ps from the mean after the leaf adjustment is moved to the ungated leaf within 40 um whose arrival lies nearest the mean. A gated leaf never takes a register from an ungated one: the first version of the move did not check this and put three flops on a station's gated clock, which we saw in the log and corrected before any later stage.

The moves of the port leaves shifted the macros' launching registers in turn (the context pairs went from the window to 64 to 70 ps at FF), so the macro taps are now chosen a second time after the port leaves.

Hold buffers
------------

Stitched flop by flop, a shift crossed from one gated branch to another at almost every link. We counted the hold buffers that the tree stage inserts by the path they sit on (``report_hold_buffers`` in ``flow/cts_ports.tcl``). Most were on scan paths, so the flops of each clock gate now go into the chain as one unit, in column order at the unit's centre.

.. list-table:: Hold buffers inserted at the tree stage
   :header-rows: 1

   * - Run
     - Total
     - Scan (flop to scan input)
     - Port inputs
     - Macro inputs
     - Functional
   * - H
     - 2,185
     - 1,375
     - 540
     - 0
     - 270
   * - I
     - 819
     - 134
     - 454
     - 0
     - 231

Slew
----

On run H's routed database the 18 pins over 320 ps at SS sat on a few nets. The worst were single-fanout wires of 160 to 177 um on M2 to M4 behind BUFx2 and BUFx3 placement buffers (``place10126``, ``place7668``, ``place7640``, ``place7638``, ``place7634``), whose routed slew reached 441 ps, and scan and functional nets of SDFHx1 outputs (``u_sg_station0.upstream_pe[0][19]`` QN, 39 by 60 um; ``u_mgmt_regs.request_data[13]`` QN, 84 um). The placement estimate takes every signal wire at 32 ohm/um, while M2 and M3 have 46 and 36. Repair at placement now aims 20% under the slew and load limits (``SLEW_MARGIN``, ``CAP_MARGIN``), which global route's repair uses too, and puts a repeater at least every 80 um, the bus plan's spacing.

.. code-block:: text

   repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
   [INFO RSZ-0037] Found 706 long wires.
   [INFO RSZ-0038] Inserted 827 buffers in 706 nets.

Global route's repair then found 9 slew violations (15 buffers).

Figures at the tree stage and global route
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Run I
   * - Macros 40 to 50 ps ahead of their launching registers at FF, tree stage
     - 8 of 16
     - 16 of 16 (41.7 to 50.3 ps)
   * - Port registers from the mean at SS, tree-stage estimate
     - not reported
     - -35.6 to +12.0 ps (453 registers)
   * - Setup WNS at SS, global route
     - +10.6 ps
     - +18.9 ps
   * - Hold WNS at FF, global route
     - +5.0 ps
     - +5.1 ps
   * - Hold buffers at global route
     - 312
     - 61
   * - Global-route overflow
     - 0
     - 0
   * - Design area at global route
     - not recorded
     - 23,344 um2 (55%)

The ECO stage
-------------

The ECO stage stopped three times on the same pin in run H's tries, on a net that the repair had not touched:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_drop_counters.snapshot\[7\]$_DFF_P_/SE does not have access point

We repeated the repair in a session of its own and listed every cell that it added, resized or moved in the row of that flop within 40 um. There was one, a new buffer 37 um away, so no edit stood at the pin. Pin access on run H's first route and on the repaired database gave the pin the same preferred access point (M1), and reported no pin without one. The router raises DRT-1231 in a worker that takes in a pin because a kept wire of its net touches it, when none of the pin's access points lies inside the worker's box. That happens only with kept wires, so the stage now destroys every signal wire when the repair changed anything and routes again from the guides, which the incremental global route keeps up to date. With no change it keeps the routing. The retry that destroys a stopped net's wires stays as a guard. The same probe found that the stage's repair had used HB1xp67, which the flow bars, because a run script gets no dont-use list from the flow. The stage now sets it.

Routed runs from fresh clones
-----------------------------

Run I is ``make signoff`` from a fresh clone of ``380933d`` with an empty ``build/``, at 8 threads (detailed routing too). Run J is the same from a fresh clone of ``7cb04f5``, which differs from ``380933d`` only in documents and in ``signoff/pending``, emptied for the closing run. Both runs gave the same database at every stage (same tree-stage and ECO log lines), so the figures below are run J's unless marked.

.. code-block:: text

   detailed route         0 violations
   ECO before, fast: setup WNS 208.3 ps TNS 0.0 ps, hold WNS -8.4 ps TNS -34.4 ps
   ECO PORT CLOCKS 2 delay buffers added, 2 leaves late by more than 20 ps
   [INFO RSZ-0038] Inserted 5 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 53 hold buffers.
   ECO 125 nets changed
   ECO route from the guides: 4,222 violations after the first pass, 645, 321, 12, 1, 1, 0 after the seventh
   ECO after, slow: setup WNS 19.2 ps TNS 0.0 ps, hold WNS 12.6 ps TNS 0.0 ps
   ECO after, fast: setup WNS 212.2 ps TNS 0.0 ps, hold WNS -2.3 ps TNS -2.3 ps

The whole sign-off run (run I: run 3; run J: run 4, ``runs/signoff_run4.rst``) passed routing, DRC, LVS and port skew (22.7 ps against 44.45 ps), and left two misses:

.. code-block:: text

   fail hold/func/FF -0.002267 ns (at least 0), u_table_write.wr_data[12]$_DFF_P_/QN to u_ctx_lookup.write_data[12]$_SDFF_PN0_/D; 1 of 10284 endpoints miss
   fail slew/func/FF 1 pins over; worst place8680/A 0.3208 ns (at most 0.32)

The hold path met the ECO's 5 ps repair margin on the ECO's own extraction before routing, and routing every wire again took 7.3 ps from it. Run K repeated run I's ECO stage on run I's route with a hold margin of 10 ps. It was worse, so the margin stays at 5 ps:

.. code-block:: text

   [INFO RSZ-0032] Inserted 149 hold buffers.
   ECO 315 nets changed
   ECO after, slow: setup WNS -19.8 ps TNS -48.6 ps, hold WNS 16.3 ps TNS 0.0 ps
   ECO after, fast: setup WNS 199.3 ps TNS 0.0 ps, hold WNS -1.8 ps TNS -1.8 ps

The route from the guides moves every path by a few ps, so a repair before it cannot aim at the last picoseconds. A second round on the routed result, with few changes and the routing of only the changed nets, is the fix that we expect to close the last hold path, and it has not been tried. The slew pin reads the same 320.8 ps with the flow's extraction and with sign-off's, at FF only (309.3 ps at SS). The ECO's extraction of the route before the repair read 289.9 ps at FF, above the 256 ps that the repair's 20% margin aims at, yet the repair left the net, and the route from the guides raised the slew to 320.8 ps. A scratch session on run J's route repeated the repair with ``report_slews`` around it:

.. code-block:: text

   place8680/A ^ 211.66:289.90 v 206.83:287.65
   place8681/Y ^ 12.12:71.96 v 11.41:45.76
   [INFO RSZ-0034] Found 7 slew violations.
   place8680/A ^ 211.66:289.90 v 206.83:287.65

The driver's output is fast and the wire to this one load of 49 adds about 220 ps, which the repair does not take up. A repair of load-pin slew in the ECO (a buffer at the load or the driver's net split) is the next step, and it has not been tried.

.. list-table:: Worst paths by class, run J (OpenSTA on the final database with sign-off's SPEF of that corner, functional SDC, one corner a session)
   :header-rows: 1

   * - Class
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Input port to register
     - +54.1 (``hdr_valid`` to ``u_hdr_ingress.source[0]``)
     - +2.5 (``hdr_data[59]`` to ``u_hdr_ingress.second_label[15]``)
   * - Register to output port
     - +73.0 (``u_rep_egress.out_valid`` to ``rep_valid``)
     - +46.3 (``u_sg_station1.bank_we[1]`` to ``scan_out[0]``)
   * - Register to register
     - +19.2 (``u_oif_walk.node_context[1]`` to ``u_rep_egress.rep_data[8]``)
     - -2.3 (``u_table_write.wr_data[12]`` to ``u_ctx_lookup.write_data[12]``)
   * - Register to macro
     - +310.6 (``u_oif_walk.write_data[17]`` to OIF bank 3)
     - +22.1 (``u_sg_station0.row[88]`` to (S,G) station 0, bank 1)
   * - Macro to register
     - +254.5 ((S,G) station 3, bank 1, to ``u_sg_station3.bank_hit[1]``)
     - +96.3 ((S,G) station 0, bank 1, to ``u_sg_station0.upstream_pe[0][16]``)
