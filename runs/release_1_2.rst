Release 1.2: clock entry, sign-off constraints in the ECO, views within 5 ps
==========================================================================

Release 1.1 left two faults that an integrator would meet. The view check failed at SS, with 163 of 1,092 port checks 5.0 to 7.1 ps apart between the Liberty models and flat timing, and the ECO stage timed its hold paths against other port-budget references than sign-off does. Runs N and O rebuild the block from the tree stage with both fixed. The RTL is still ``bd10803``.

Clock entry
-----------

The tree builder drove its first buffers straight from the clock pins. ``clk`` fed two BUFx24 roots 48 to 60 um from the pin, the register tree's and the gated tree's, so the pin carried 14.69 fF spread along 107 um of wire. A Liberty pin holds one lumped capacitance at the top's driver, which put the model's block clock about 5 ps late at SS (``runs/view_check.rst``, run L).

The tree stage now puts one BUFx24 against each clock pin before anything is measured (``flow/cts_entry.tcl``), and the builder's roots hang on its output, so every branch gains the same buffer and the tree keeps its balance. The own clock check reports each clock pin's load from the database and fails a pin that drives more than one cell or more than 10 um of wire.

.. list-table:: Clock pins in the routed database (``make check-clocks``, SS extraction)
   :header-rows: 1

   * - Pin
     - Database
     - Loads
     - Wire (um)
     - Pin cap (fF)
     - Wire cap (fF)
     - Total (fF)
   * - ``clk``
     - release 1.1 (run M)
     - 2 (``clkbuf_regs_0_clk``, ``clkbuf_0_clk``)
     - 107.03
     - 4.37
     - 10.32
     - 14.69
   * - ``clk``
     - run N
     - 1 (``clock_entry_clk``)
     - 3.05
     - 2.19
     - 0.23
     - 2.41
   * - ``mgmt_clk``
     - release 1.1 (run M)
     - 2 (``delaybuf_0_mgmt_clk``, ``clkbuf_0_mgmt_clk``)
     - 85.06
     - 4.37
     - 9.12
     - 13.50
   * - ``mgmt_clk``
     - run N
     - 1 (``clock_entry_mgmt_clk``)
     - 2.96
     - 2.19
     - 0.29
     - 2.48

The buffer changes nothing else of the tree stage. On the placement of run L (identical in run N) the stage gave:

.. list-table:: Tree stage, run J/L against run N
   :header-rows: 1

   * - Figure
     - Runs J and L
     - Run N
   * - Port registers against the mean arrival at SS
     - -35.6 to +12.0 ps
     - -35.8 to +11.8 ps
   * - Macros ahead of their launching registers at FF (review R1)
     - 40.3 to 50.0 ps
     - 40.2 to 50.0 ps
   * - Hold buffers (macro, port, scan, functional)
     - 819 (0, 454, 134, 231)
     - 809 (0, 469, 127, 213)
   * - Mean clock arrival of all registers at SS, tree stage estimate
     - 452.3 ps
     - 400.9 ps

The mean arrival fell by 51 ps, because the functional SDC's BUFx2 driving cell no longer drives 14.7 fF of wire.

The models were still written for the clock-pin slews that the view check's top delivered at the two roots (29 ps at SS, 16 ps at FF). With one buffer input at the pin the top's clock arrives sharper, 11.6 ps at SS and 6.7 ps at FF on run N's views, and the SS model written for 29 ps came out 7 ps late: 545 of 1,092 port checks failed, up to 8.5 ps. The views flow now writes the models for 12 ps at SS, 9 ps at TT (between the two, not measured) and 7 ps at FF.

The ECO times what sign-off times
---------------------------------

Sign-off reads the committed SDC afresh in one session a corner, and ``at_mean_arrival`` resolves each port budget's reference register on the layout and corner in hand. The ECO's sessions read the flow's copy of the SDC, whose reference was chosen at the tree stage, 3.8 ps apart at FF on run L's worst hold path. Two changes follow:

- Every ECO session reads the committed constraints on its own SPEF, through the file that the tree stage also reads (``flow/flow_constraints.tcl``). The extraction session reads none.
- The touch-up round runs in sessions of one corner each, slow, fast, slow, fast, because with both corners loaded the SDC resolves one register for both (run M's database: ``u_sg_station2.bank_read``, hold +3.4 ps at FF, against sign-off's +2.3 ps). Each session writes the setup slack of every cell output and register input at its corner, and the next session at the other corner keeps the 50 ps setup floor from it.

On run M's database the fast session read hold +2.3 ps and setup +207.8 ps, the slow one +13.9 and +44.3 ps, each equal to sign-off's. The touch-up margin had never applied before: the round passed it to ``find_timing_paths -slack_max`` in seconds (3e-12) while the command takes ps, so only failing paths were taken. With the margin in ps, one swap took that path from +2.3 to +4.3 ps.

Run N
-----

Run N was one ``make signoff`` from a fresh clone of ``e8309eb`` with an empty ``build/`` and the default settings. Its ECO stage left hold at -7.0 ps at FF, and sign-off read the same path at -7.032 ps, so whole sign-off run 7 ended ``SIGNOFF FAIL`` on ``slack`` alone (26 passed).

.. list-table:: Run N, touch-up sessions against sign-off (ps)
   :header-rows: 1

   * - Corner
     - Touch-up setup
     - Sign-off setup
     - Touch-up hold
     - Sign-off hold
   * - SS
     - +53.7
     - +53.675
     - +9.2
     - +9.178
   * - FF
     - +210.1
     - +210.11
     - -7.0
     - -7.032

The failing path is a scan input wired straight from the flop beside it (``u_oif_walk.node_data[0]`` QN to ``u_oif_walk.free_pulse[12]`` SI, 0.3 ps of wire). The ECO stage's port-clock step had put a 25 ps delay buffer (``eco_port_clock_delay_0``) ahead of the port registers' leaf that clocks ``free_pulse[12]``, and the route then moved the path below the repair's 5 ps. The path has no data cell to swap. The touch-up round now mends such a path on its capture clock: the delay buffer that the ECO added, and then the clock buffers below it, move to a faster threshold voltage while every flop below keeps the setup floor. On a copy of run N's database four swaps (``eco_port_clock_delay_0`` and ``clkbuf_leaf_87_clk_regs``, each from RVT to SLVT) took the path to +2.3 ps at FF.

Run O
-----

Run O is a fresh clone of ``cc4f83b`` with an empty ``build/``, which ran ``make signoff`` with the default settings. Before its ECO stage began, the clone pulled the commits up to ``4506a8d``. Of these, only the touch-up round (``edfed75``) changes a stage of the release; the others change engineering change 1's scripts, the views flow and the own checks, which run after the release's sign-off. Its databases up to the filled route (``5_3_fillcell.odb``) are byte for byte those of run N.

.. code-block:: text

   ECO before, fast: setup WNS 204.7 ps TNS 0.0 ps, hold WNS -1.6 ps TNS -3.6 ps
   ECO after, fast: setup WNS 210.7 ps TNS 0.0 ps, hold WNS -7.0 ps TNS -7.0 ps
   ECO touch-up before, fast: setup WNS 210.1 ps TNS 0.0 ps, hold WNS -7.0 ps TNS -7.0 ps
   ECO TOUCH-UP pass 1: clock eco_port_clock_delay_0 BUFx4f_ASAP7_75t_R to BUFx4f_ASAP7_75t_L for u_oif_walk.free_pulse[12]$_SDFF_PP0_/SI (hold -7.0 ps)
   ECO TOUCH-UP pass 2: clock eco_port_clock_delay_0 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL for u_oif_walk.free_pulse[12]$_SDFF_PP0_/SI (hold -3.4 ps)
   ECO TOUCH-UP pass 3: clock clkbuf_leaf_87_clk_regs BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L for u_oif_walk.free_pulse[12]$_SDFF_PP0_/SI (hold -1.5 ps)
   ECO TOUCH-UP pass 4: clock clkbuf_leaf_87_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for u_oif_walk.free_pulse[12]$_SDFF_PP0_/SI (hold 1.0 ps)
   ECO touch-up after, fast: setup WNS 210.1 ps TNS 0.0 ps, hold WNS 2.3 ps TNS 0.0 ps

Whole sign-off run 8 ended ``SIGNOFF PASS`` with 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable), and the release run with ``--release`` ended ``SIGNOFF PASS`` with 28 passed. The last two touch-up sessions read what sign-off read, each within 0.1 ps:

.. list-table:: Run O, last touch-up sessions against whole sign-off run 8 (ps)
   :header-rows: 1

   * - Corner
     - Touch-up setup
     - Sign-off setup
     - Touch-up hold
     - Sign-off hold
   * - SS
     - +54.3
     - +54.255
     - +13.9
     - +13.91
   * - FF
     - +210.2
     - +210.25
     - +2.3
     - +2.27

The worst hold at FF stays under the round's 3 ps margin at +2.3 ps, because the four swaps left no faster cell on that path. A hold buffer there would need a route, which the round does not make. The estimate that lets this happen is noted below.

.. list-table:: Release 1.1 (run L) against release 1.2 (run O), whole sign-off runs 5 and 8
   :header-rows: 1

   * - Figure
     - Run L
     - Run O
   * - Setup at SS, TT, FF (``func``)
     - +44.3, +156.3, +207.8 ps
     - +54.3, +158.5, +210.3 ps
   * - Setup at SS (``shift``)
     - +493.6 ps
     - +493.3 ps
   * - Hold at SS, TT, FF
     - +13.9, +11.2, +2.3 ps
     - +13.9, +11.4, +2.3 ps
   * - Port skew (``clk``, SS)
     - 21.9 ps
     - 18.9 ps (mean 370.6 ps)
   * - Clock-pin slew at TT
     - 47.1 ps
     - 47.2 ps
   * - Worst slew (SS)
     - 259.8 ps
     - 282.5 ps (``_14808_/B``)
   * - Placed cells, cell area
     - 22,348, 3,476.4 um2
     - 22,293, 3,472.9 um2
   * - Utilization, wire length
     - 55.4%, 308,997 um
     - 55.4%, 308,946 um
   * - Power (TT, workload), IR drop
     - 93.07 mW, 2.195%
     - 93.10 mW, 2.197%

The worst slew rose by 22.7 ps but stays 37.5 ps under the limit. The ECO stage's load-pin split now reads the release's new route, and split three nets in place of run L's six.

Views
-----

``make`` then wrote run O's views, and ``make view-check`` passed on them: every one of the 1,092 port checks lies within 2.3 ps at SS and 1.6 ps at FF between the Liberty models and flat timing, and the budget check's 1,468 port checks within 4.4 ps (``runs/view_check.rst``). Run N's views, written with the new slews, gave the same tables. The own clock check on run O reads the clock pins as in run N.

Left open
---------

- The worst hold at FF (+2.3 ps) sits under the touch-up margin. The ECO stage adds its port-clock delay buffers and repairs hold to 5 ps on estimated nets, and the route moved this path by about 12 ps. Estimating the delay buffers' nets in the repair session, or repairing hold behind them to a larger margin, would meet the margin at its cause. It was not tried.
- The flow reads no TT corner, and sign-off's TT hold on this path was -2.0 ps in run N before the fix (+11.4 ps on the worst path in run O).
- Run O pulled commits before its ECO stage. Its stages up to the filled route equal run N's, but no single ``make signoff`` of the final commit has been made.
- The TT models are written for 9 ps of clock slew, which was not measured, and the view check does not time them.
