Checks seen to fail
===================

Each check that the project writes was run once on a bad input and failed as it should. The bad inputs were made in scratch folders and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``make floorplan-check``
     - placed database with ``u_sg_station2.u_bank1.u_macro`` moved 2 um
     - the wrong position, the unfixed status and the missing halo, exit non-zero
   * - ``make floorplan-check``
     - database from global placement, before stitching
     - the "not stitched yet" failure
   * - ``make floorplan-check``
     - ``MAX_ROUTING_LAYER`` set to M8
     - the routing layer failure
   * - ``make floorplan-check``
     - the 431 x 123 um outline of the plan's first cut
     - ``FAIL utilization: 40.6% of the core against the planned 52%``
   * - ``make place-checks``
     - placed database before placement repair connected its buffers' supplies
     - 7,808 supply pins with no net, ``PLACE CHECK FAILED``
   * - ``make check-fourstate``
     - netlist with the D input of ``u_rep_egress.out_valid`` tied to X
     - ``FAIL rep_valid is x after reset at 17.800 ns``
   * - ``make check-scan``
     - synthesized netlist; one SI cut; one flop moved to ``mgmt_clk``; one SE tied low
     - ``not stitched``; ``broken at SI of ...``; ``mixes clocks``; ``scan_out is 1 after 505 clk edges, expected 0``
   * - ``make check-latency``
     - netlist with ``out_valid`` stuck
     - ``BENCH FAIL header 0 sent 0 requests``
   * - ``make check-vt-share``
     - placed database with cells swapped to SLVT to 35.01%
     - ``FAIL SLVT 35.01%``
   * - ``make check-utilization``
     - core set to 3:1
     - FAIL on the aspect ratio
   * - ``make check-clocks``
     - placed database without a clock tree, and a trial tree with late macros
     - FAIL: no clock tree; FAIL: all 16 macros clocked 44 to 392 ps after their earliest launching register
   * - ``make check-bus-slack``
     - clock tightened until a stage misses
     - ``misses setup by 50.4 ps``
   * - model self-checks
     - a broken fold and swapped first and last bits
     - the hand-worked hash and request examples fail

``make check-clocks`` has not yet passed on any database; it waits for the project's own clock tree. ``make check-bus-slack`` failed on the first bus plan, whose drop-event and reset entries gave no stage to time. With an edge for every station it passes on the placed design (27 stages, worst +188.3 ps).
