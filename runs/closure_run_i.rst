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
