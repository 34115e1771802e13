Engineering change 1: walk limit on release 1.2
===============================================

Change 1 ends every walk at 1,024 requests and counts the walks it cuts in ``WALK_CUT`` (the specification, *Change 1, walk limit*). It is made on release 1.2's routed database, and the release's RTL, bench and scripts stay as they are.

How it is made
--------------

- ``eco/walk_limit.rtl.patch`` and ``eco/walk_limit.tb.patch`` hold the RTL and bench changes. ``make eco-sources`` applies them to a copy of the frozen sources in ``build/eco/src`` with its own ``design.json``, and ``make eco-bench`` runs design, bench, coverage and mutants on it through ``signoff/mvpn_disp_eco.toml``. CI runs both, and the four-state simulation of the patched RTL.
- ``make eco-synth`` synthesizes the patched RTL with the flow's own synthesis. The change's equivalence check compares the final netlist with that netlist.
- ``make eco-logic`` maps the change's logic on its own (``flow/eco_walk_limit.sv``, which instantiates the patched ``walk_limit``, and ``flow/eco_walk_limit_synth.tcl``). Its ports are the release flops' outputs and D pins that it taps.
- ``make eco-layout`` runs ``flow/eco_walk_limit.tcl`` on the release's ``6_final.odb`` into the ``eco`` variant. The script puts a buffer beside each tapped flop, creates the cells, settles each new cell at the mean place of the cells it shares nets with, and legalizes with every release cell locked. The new flops get 17 leaf buffers of their own, each driven from the parent net of the nearest leaf of the ungated tree. Every net is then estimated from placement, repair runs with any size change of a release cell that alters its width returned, and only the nets on new or changed pins are routed again. The touch-up round of the release's ECO stage and the finish stage follow.
- ``make eco-signoff`` runs ``signoff/mvpn_disp_eco.toml`` (the same locked limits, the patched design, the change's layout, a ``[frozen]`` table that keeps pins, pin order, outline and placement against the release's database) and the own checks on the change's database, with the patched bench and RTL and the change's flops named off the scan chains. ``make signoff`` runs it after the release.

Trials on release 1.1's database
--------------------------------

The script was first tried on run M's database (release 1.1), with an RTL that counted at the node register and then at the bank stage through one shared adder.

.. list-table:: Trials, setup and hold after the route at SS and FF (ps)
   :header-rows: 1

   * - Trial
     - Setup SS
     - Hold FF
     - What it showed
   * - New nets timed on pin loads, flops on existing leaves
     - -305.3
     - -13.0
     - The release's SPEF leaves the change's nets without parasitics, so a 28-load NAND2x1 passed repair and read 40 fF and 534 ps of slew once routed.
   * - Every net estimated from placement, shared adder, flops on existing leaves
     - -57.9
     - -14.6
     - The shared adder behind a 24-way select of the counts was about 770 ps of logic. New flops hung as far as 43 ps of wire from a leaf, with 129 ps of clock slew, and the extra sinks moved the existing flops' arrivals (release paths to -10.5 ps of hold).

The RTL now steps each count with its own adder and takes only the one-bit full flags through the select, and the new flops get leaf buffers of their own. Placed and repaired on run M's database, that form read +4.5 ps of setup at SS, +5.0 ps of hold at FF and at most 32.9 ps of clock slew at the new flops, on estimated parasitics. It was not routed there. A trial of ``equiv`` and ``frozen`` on the repaired, unrouted database of the first form proved 4,606 registers' next states equal to the patched synthesis and counted 1,302 cells added and nothing moved.

The route among kept wires converged in both trials: in the second the router's first pass over the block left 4,683 violations and its later passes 0, in 54 minutes at six threads beside other runs.

Run O
-----

The change ran in run O's ``make signoff`` after the release's sign-off and own checks, at the same commit as the release's ECO stage (``4506a8d``).

.. code-block:: text

   ECO change before, slow: setup WNS 54.7 ps TNS 0.0 ps, hold WNS 13.9 ps TNS 0.0 ps
   ECO change before, fast: setup WNS 210.7 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps
   ECO CHANGE 1 functional loads moved from node_data[90] to the limited next pointer
   ECO CHANGE 1292 cells added, 274 of them flops, and 28 tap buffers
   ECO CHANGE cells legalized, largest move from the settled place 4.2 um
   ECO CHANGE 274 flops on 17 new leaves of the ungated clk tree
   ECO change placed, slow: setup WNS -394.2 ps TNS -10531.1 ps, hold WNS -2.0 ps TNS -2.0 ps
   [INFO RSZ-0038] Inserted 26 buffers in 10 nets.
   [INFO RSZ-0032] Inserted 63 hold buffers.
   ECO CHANGE release cells sized by repair: 2 kept (same width), 0 returned
   ECO change repaired, slow: setup WNS 4.5 ps TNS 0.0 ps, hold WNS 13.8 ps TNS 0.0 ps
   ECO change repaired, fast: setup WNS 200.9 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   ECO CHANGE 1553 nets routed again
   [INFO DRT-0199]   Number of violations = 0.        (route among the kept wires, 31 min 7 s at 12 threads)
   ECO change routed, slow: setup WNS -22.7 ps TNS -22.7 ps, hold WNS 13.6 ps TNS 0.0 ps
   ECO change routed, fast: setup WNS 210.5 ps TNS 0.0 ps, hold WNS -27.0 ps TNS -198.0 ps
   ECO touch-up after, fast: setup WNS 203.5 ps TNS 0.0 ps, hold WNS -17.0 ps TNS -97.0 ps

Against the change's targets, 1,426 cells were added (1,292 mapped, 28 tap buffers, 17 leaf buffers, 26 repair and 63 hold buffers), 1,553 nets were routed again, no release cell was moved or removed, and two release cells changed threshold voltage in place. The route among the kept wires ended with 0 violations. The change does not meet timing, so its layout is not signed off.

Both misses come from the new clock leaves. Each new leaf buffer hangs on the parent net of the nearest existing leaf, and several of the 17 chose the same parents. ``clkbuf_3_3_0_clk_regs`` then drove 28 loads and 102 fF with 111 ps of slew, and its new leaf ``eco1_clock_leaf_14`` took 155.9 ps. The counts on that leaf launch 511 ps after the edge at SS, about 140 ps after the block's mean, while ``limit`` sits alone on a light leaf at 313 ps, which leaves the path from a count to ``limit`` 22.7 ps short. The same parents clock release leaves, whose flops now capture later at FF: the touch-up found 13 release paths under 0 ps of hold (``u_sg_station2.bank_we[1]`` -17.0 ps, ``u_rpf_check.walk_head[1]`` -15.8 ps) and no cell to swap on them. The estimate before the route did not show it (setup +4.5 ps, hold +5.2 ps). Why the placement estimate of these clock nets fell so far short was not looked into.

The next step is to give the new leaves their place in the tree by the arrival they produce, not by distance: at most one or two new leaves on a parent, a parent chosen so that the new flops' arrival lies at the block's mean at SS and FF (as the tree stage chooses the macros' taps), and the release leaves' arrivals read before and after. The route among kept wires, the taps, the equivalence of the mapped logic and the placement rules held and need no change.

Sign-off of the change
----------------------

``signoff run signoff/mvpn_disp_eco.toml --record`` on run O's change ended ``SIGNOFF FAIL mvpn_disp_eco``: 27 checks passed and ``slack`` failed, with setup -22.7 ps at SS (``g_count[7].reads[0]`` to ``limit``, 1 of 10,699 endpoints) and hold -17.0 ps at FF in both modes (``sg_station2_rst`` to ``u_sg_station2.bank_we[1]``, 13 of 10,558 endpoints), as the touch-up round read them. Lock, antenna, rebuilt, levels, faults and record were not applicable.

- ``equiv`` passed: 4,606 registers' next states, clocks and resets, 163 outputs and 1,968 macro inputs proved equal to the synthesis of the patched RTL.
- ``frozen`` passed: pins, pin order, outline and placement unchanged, 0 cells moved or removed, 1,426 added, 27 resized in place. It counted 2,002 nets routed again, against the script's 1,553 (the router also rerouted kept nets around the new ones) and the target of at most 2,000, which is missed by two.
- ``bench``, ``coverage`` and ``mutants`` passed on the patched sources, and ``gatesim`` passed 24 of 24 on the change's final netlist, ``test=walk_loops`` included.
- ``clocks``, ``electrical``, ``routing``, ``drc``, ``lvs``, ``ir``, ``power`` and the rest passed. The change's layout has 23,719 placed cells, 3,666.3 um2 of cell area (release 1.2: 3,472.9), 55.8% utilization, 321,589 um of wire and 93.77 mW on the workload (93.10).

Its recorded figures were not committed to ``runs/signoff.csv``, because the layout is not signed off.

Not done
--------

- The change's layout does not meet timing at SS (setup -22.7 ps) or FF (hold -17.0 ps on release paths after the touch-up), so release 1.3 is not made.
- The nets routed again (2,002 by sign-off's count) miss the target of 2,000 by two.
- The change's logic is off the scan chains by decision, so it is not covered by scan.

Own checks on the change
------------------------

``make own-checks`` on the change's database, with the patched RTL and bench, passed 7 of 7: four-state (patched RTL and the change's netlist, 0 unknown in 2,015 samples), scan (8 chains, 4,322 flops, 537 bits, and the change's 274 flops counted off the chains), latency on the change's final netlist (first request 13 cycles against 16, node gap 3 against 4), SLVT 1.96% of 23,719 cells, utilization 55.8%, clocks at SS and FF (every macro ahead of its launching registers), and the 27 bus stages (worst +175.1 ps).
