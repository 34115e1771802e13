mvpn_disp test plan
===================

The testbench ``mvpn_disp_tb`` works on the ports alone. Each run loads the tables through the register port from a case file that the reference model writes, offers headers on the header link and checks every request against the model's expected requests. Where the interface allows two outcomes, as for a header that races a row write, the bench keeps for each header the table states that still agree with what it has sent, and a request that fits none of them fails the run. The drop counters are read back and compared with the range that the settled headers allow. A run passes when its last line is ``BENCH PASS`` and stops at the first ``BENCH FAIL``.

Sign-off runs the bench once for each entry of the bench list in ``design.json``. The list has twelve entries, the most that sign-off accepts, so new checks are added to existing runs. The twelve runs take 3.5 s of wall time together, and they cover 100% of the RTL's 457 lines and 160 branches (``signoff run signoff/mvpn_disp.toml --only lock,design,bench,coverage,mutants`` on this bench).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it covers
   * - ``test=workload``
     - A stream of 480 headers at line rate with ``rep_ready`` high. The case has contexts and (S,G) entries in every way, full sets, keys that hit in two ways, lists of one and two nodes in every OIF bank, an all-ones request and drops of every reason. The same stream then runs twice more, once with OIF row writes in its slots and once with ``rep_ready`` low at random. The run prints the latency figures below.
   * - ``test=long_lists``
     - Sixteen eight-node lists for the long-list rate, then a 240-header stream with OIF row writes until every phase of the three-walk rotation has lost a slot, and a probe of the last write
   * - ``test=drops``
     - The register map through a script, every drop reason, headers spaced at random, and writes to context bank 4, OIF bank 5 and table 3 that must write nothing
   * - ``test=backpressure`` and ``test=backpressure +seed=2``
     - ``rep_ready`` at random with junk and withdrawn header offers, a long ``rep_ready`` stall, and the walk-context limit with forwarded headers alone and between drops
   * - ``test=row_writes``
     - Context, (S,G) and OIF rows rewritten under line-rate traffic with the slot of each write checked, ``walks_drained``, writes ignored while pending, a table-3 command, and the upper (S,G) banks
   * - ``test=core_reset``
     - ``rst_n`` during traffic at seven offsets in the cycle with register reads in flight, the clear sweep checked by reloading table by table, and a row write pending at the reset
   * - ``test=mgmt_reset``
     - Staging words and ``ROW_CMD`` through management resets, resets across the ``reg_ack`` cycle, counter reads cut at each edge of their crossing, and reads presented in the first cycle after the release
   * - ``test=both_resets``
     - Both resets at once and in either order, with a counter read crossing
   * - ``test=random_start``
     - Random initial state from Verilator's random reset, then reset, reload and traffic with ``rep_ready`` at random
   * - ``test=read_reset_steps``
     - ``rst_n`` stepped across every core cycle of a counter read
   * - ``test=write_reset_steps``
     - ``mgmt_rst_n`` stepped across every core cycle of a row write's crossing

Latency figures
---------------

The first-request latency is counted in core cycles from the edge that accepts a header to the edge where its first request transfers. The node gap is counted between two requests of one list. The bench holds it to 4 cycles only when ``rep_ready`` was high at every edge in between. The OIF bank of a node is found by matching the request's node bits against the list rows that the run loaded, and every list row of the workload case is distinct.

The workload run measures the same 480-header stream three times:

- without contention, with ``rep_ready`` high and no row write. The 16-cycle and 4-cycle limits of the interface document (*Interface of mvpn_disp*, *Latency and throughput*) apply here, and they give ``first_request_cycles`` and ``node_gap_cycles``.
- with OIF row writes. Each write puts back a list row that is already loaded, one bank after another, so no outcome changes. Nine writes landed in the stream.
- with ``rep_ready`` low at random. Each run of the level is high with probability 0.7, and high runs last 1 to 24 cycles and low runs 1 to 12.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 24

   * - Figure
     - Part of the run
     - RTL
     - Run H routed netlist
   * - ``first_request_min_cycles``
     - without contention
     - 13
     - 13
   * - ``first_request_mean_cycles`` (451 forwarded headers)
     - without contention
     - 13.000
     - 13.000
   * - ``first_request_cycles`` (maximum)
     - without contention
     - 13
     - 13
   * - ``node_gap_cycles`` (maximum)
     - without contention
     - 3
     - 3
   * - ``node_gap_bank0_cycles`` to ``node_gap_bank3_cycles``
     - without contention
     - 3, 3, 3, 3
     - 3, 3, 3, 3
   * - ``first_request_row_writes_cycles``
     - OIF row writes
     - 13
     - 13
   * - ``node_gap_row_writes_cycles``
     - OIF row writes
     - 3
     - 3
   * - ``first_request_ready_low_cycles``
     - ``rep_ready`` low at random
     - 38
     - 38
   * - ``node_gap_ready_low_cycles`` (any gap)
     - ``rep_ready`` low at random
     - 16
     - 16
   * - ``long_list_node_gap_row_writes_cycles``
     - ``test=long_lists``, OIF row writes
     - 4
     - 4

The RTL figures come from the bench runs of the ``--only`` sign-off run above. The netlist figures of the workload come from ``scripts/latency.sh`` (``make check-latency``) on run H's routed netlist, and the long-list figure from ``test=long_lists`` on the same netlist build.

An OIF row write takes the list read slot of its own lookup slot, and that slot carries no header. With the workload's lists of one and two nodes the bank cycle it takes is one that no first read would have used, and the second node of a list is read on the other phase of the two-cycle slot. So neither latency moves. The third and later nodes of a list fall on the write's phase, which is why the long-list stream shows the 4-cycle gap. The ``rep_ready`` figures follow the ready pattern of the run rather than the design and have no limit.

Walk contexts at 11
-------------------

``WALK_CONTEXTS`` reaches the design only as the default of the top's parameter, and synthesis keeps that default. A sign-off bench may not override a parameter, so ``make bench-contexts-11`` builds copies of the top and of the bench with the value set to 11 and runs the workload and long-list runs on them. The model's cases hold no context count, so both runs read the usual case files. The target is not part of ``make check``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 24 contexts (sign-off bench)
     - 11 contexts (``make bench-contexts-11``)
   * - ``header_interval_cycles``
     - 2.000
     - 2.000
   * - ``first_request_cycles``
     - 13
     - 13
   * - ``first_request_min_cycles``, ``first_request_mean_cycles``
     - 13, 13.000
     - 13, 13.000
   * - ``node_gap_cycles``, by OIF bank
     - 3, and 3 in every bank
     - 3, and 3 in every bank
   * - ``first_request_row_writes_cycles``, ``node_gap_row_writes_cycles``
     - 13, 3
     - 13, 3
   * - ``first_request_ready_low_cycles``, ``node_gap_ready_low_cycles``
     - 38, 16
     - 40, 20
   * - ``long_list_cycles_per_node``
     - 1.000
     - 1.000
   * - ``long_list_node_gap_row_writes_cycles``
     - 4
     - 4

At 11 contexts the workload still takes a header every two cycles and the long lists still send a node a cycle, as the specification gives for that value (*Throughput*). Only the part with ``rep_ready`` low at random gets slower. To confirm that the copies really have 11 contexts, ``test=backpressure`` was also run on the target's build. With ``rep_ready`` low it held 13 forwarded headers outstanding (11 contexts and two finished lists in the output buffer), against 26 at 24 contexts.

Walk limit runs
---------------

Engineering change 1 (specification, *Engineering changes*) ends every walk at 1,024 requests from release 1.3. The change's bench is this bench with one new run, ``test=walk_loops``. Sign-off takes twelve bench entries and the release's list is full, so in the change's list one entry runs two existing tests, ``+test=mgmt_reset +then=both_resets``. The second test starts after a reset of both domains, with its own case file, random draws and watchdog, as it would in a run of its own. Both are short runs, and the shared entry took 0.4 s in the sign-off run below. ``make eco-sources`` writes this list into the ``design.json`` of the patched copy.

Every other run is unchanged and passes on the patched RTL. The only change to an existing test is in the register map of ``test=drops``. Its read of 0x00B, now ``WALK_CUT``, still returns 0 because no walk is cut in that run, but the read crosses to the core, so the bench times it as a counter read and no longer as a local register. In a scratch run of the release bench on the patched RTL, that read fails (``register 0x00b acknowledged 5 edges after its request was first sampled``).

The walk loop run
^^^^^^^^^^^^^^^^^

A looping list has no request list that a case file could hold, so ``test=walk_loops`` takes no case from the reference model. It writes its own context, (S,G) and OIF rows through the register port and keeps a copy of the OIF table. Each walk follows that copy from its ``list_head``. A request must be the node that its walk has reached, with ``first`` on the first request only and ``last`` where the node's ``next_valid`` is 0 or on the 1,024th request. A walk whose 1,024th node has ``next_valid`` set counts as cut. Around an OIF row write, a walk may read the old row until it has read the new one. The bench closes the write 16 cycles after ``STATUS.pending`` reads 0, with ``rep_ready`` high.

In every part the bench also checks:

- first requests in accept order, a gap of at most 4 cycles while ``rep_ready`` is high, and no request after a walk's last
- ``WALK_CUT``, ``DROP_CONTEXT``, ``DROP_SG`` and ``DROP_RPF``, read with no walk in flight, against the cut walks and drops seen so far, with exact values because every outcome is settled by then
- the ``WALK_CUT`` read acknowledged later than a local register would be

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What it adds
   * - Loop of one node
     - A node whose ``next`` is its own address gives 1,024 requests from that node, and the walk is cut. An OIF row write to an unused row while the walk runs makes ``walks_drained`` read 0, and it reads 1 again after the cut.
   * - Row write keeping the loop
     - A node of a loop of four is rewritten with other OIFs while the walk runs. Each request is the old or the new node, the walk reads both, and it is cut at 1,024. ``walks_drained`` is checked as above.
   * - Row write clearing ``next_valid``
     - A node of a loop of six is rewritten with ``next_valid`` = 0. The walk ends at its first read of the new node, uncounted (130 requests in this run), and ``walks_drained`` reads 1 after it.
   * - Loop back to the head
     - Five nodes, the last pointing at ``list_head``, sent among a context miss, an (S,G) miss, two RPF failures and lists of one and two nodes. Request 1,024 comes from node 1,023 mod 5. A write to ``WALK_CUT`` has no effect.
   * - Loop with ``rep_ready`` low
     - Three nodes into a loop of seven. ``rep_ready`` is low for 100 to 300 cycles at a time and at random in between, and two short lists join the walk. No request is lost or repeated, and the walk is cut at 1,024.
   * - Loops in every context
     - 24 loops on 13 entry points into the loops above, offered 96 cycles apart and all held before the first cut. The next header is accepted at the first cut, all 24 walks are cut, and the free contexts are then checked as in ``test=backpressure``. Of 34 headers offered with ``rep_ready`` low, at least 24 must be accepted and some must wait.
   * - List of 1,024 nodes
     - One node in every row of the four OIF banks. It gives 1,024 requests, the last from its own ``next_valid`` of 0, and no count. The walk runs alone with ``rep_ready`` high, its first request comes within 16 cycles, and every gap is exactly 3 cycles.
   * - List of 1,023 nodes
     - The same list from its second node, which is not cut. The context check is then repeated, so one of the 24 new walks starts in the context where the last walk stopped at 1,023 reads.
   * - Loop of 1,024 nodes
     - The last node of the list is pointed back at node 0. Walks entered at nodes 0, 1, 1022 and 512 are cut on nodes 1023, 0, 1021 and 511, which takes ``WALK_CUT`` to 32.

The loops in every context are offered apart on purpose. Offered back to back, they run three at a time in step, and a context whose count follows the reads of the walk before it still cuts at the right request. The first mutant run on the patched sources left four such mutants of ``walk_limit`` alive (17, 19, 96 and 106), and a scratch copy of the RTL with the same fault in each of the 24 contexts in turn showed the same for 15 of them. With the loops 96 cycles apart, every one of those faults fails the run.

The 1,024-node list gives the same requests in the same cycles as release 1.2. A scratch copy of the bench that runs only the list parts gives its first request after 13 cycles, its last after 3,082 cycles and every gap as 3 cycles on both releases.

.. list-table:: ``signoff run signoff/mvpn_disp_eco.toml --only design,bench,coverage,mutants`` on the patched sources
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Twelve runs, each run's wall time added up
     - 7.1 s, of which ``test=walk_loops`` 3.1 s (129,139 core cycles)
   * - Coverage of the patched RTL
     - 100% of 465 lines and of 166 branches
   * - Mutants, all modules
     - 29 of 30 caught (96.7%), one set aside, survivor 23
   * - Mutants, control logic
     - 18 of 20 caught (90%), survivors 94 and 99

Survivors 23 and 94 invert ``load_valid`` in the clock-gate enable of walk contexts 2 and 21, and survivor 99 holds bit 31 of ``DROP_CONTEXT`` at 0. They are the faults of the release's survivors 19, 94 and 98, described under *Mutants* below. A second draw (``--seed 2``, same bench) caught 28 of 30 and 20 of 20, including all three mutants that it drew in the change's logic. Its survivors 11 and 21 are in release logic and were not analysed further.

Checks seen to fail
^^^^^^^^^^^^^^^^^^^

The bad designs are the release 1.2 RTL and scratch copies of the patched RTL, none of them kept. ``test=walk_loops`` failed on each as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - What it printed
   * - Release 1.2 RTL, and the patched RTL with the limit taken out of ``next_valid``
     - ``request number 1024 of header 0 has last = 0, expected 1``
   * - The limit at 1,023 requests
     - ``request number 1023 of header 0 has last = 1, expected 0``
   * - Cut walks not counted
     - ``WALK_CUT reads 0, expected 1``
   * - 0x00B answered as a local register
     - ``WALK_CUT acknowledged 2 edges after it was sampled, as a local register``
   * - The count of one context following other reads, in each of the 24 contexts (mutants 17, 19, 96 and 106)
     - a wrong ``last`` bit in all 72 cases, 71 of them ``last`` = 1 before the 1,024th request

Every other check of the run was made to fail once in a scratch copy of the bench, by changing its expectation, and each printed its own ``BENCH FAIL`` line. So was the watchdog, once for ``test=walk_loops`` and once for the second test of a shared entry. A second test named without a case file failed with ``case file tests/cases/nonexistent.hex missing or unreadable``.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Draw
     - Whole sign-off run 2
     - ``--only`` run on this bench
   * - All modules
     - 28 of 30 caught (93.3%), survivors 14 and 19
     - 29 of 30 caught (96.7%), survivor 19
   * - Control logic
     - 18 of 20 caught (90%), survivors 94 and 98
     - 18 of 20 caught (90%), survivors 94 and 98

Mutant 14 sets the reset value of the first flop of the counter-acknowledge synchronizer in the register port (``u_mgmt_regs.u_cnt_ack_sync``) to 1. The only effect at the ports is that a counter read sampled in the first cycle after the management reset tree releases starts one cycle late. ``test=mgmt_reset`` now reads ``STATUS`` and ``DROP_SG`` once each without a reset, and once each presented in the first management cycle after ``mgmt_rst_n`` rises. The counter read must trail the local read by the same number of edges both times (3 edges). The mutant makes it 4, and the run fails. In simulation the count is exact only while no core edge falls in the same time step as a management edge, so the run first waits until the next 40 management edges are at least 20 ps from every core edge.

Mutants that no port test can see
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mutants 19 and 94 invert ``load_valid`` in the clock-gate enable of walk context 2 and walk context 21 in ``oif_walk``. The mid-strip station registers the context number, handle and length together in every cycle, and they come from the header register, which loads all three together on an accept. So whenever ``load_id`` names a context, the handle and length beside it belong to the last header accepted, which is the header that holds that context if it is busy. With the mutant, the context loads these fields in every cycle where ``load_valid`` is low and ``load_id`` names it, instead of in the one cycle where ``load_valid`` is high.

- The header's own fields arrive one edge late, at edge 4 of the header instead of edge 3. Its first node reaches the walk station at edge 11, and only then are the fields read into a request.
- In every other cycle where the station names the context, the context reloads the fields it already holds, because the station names the last header accepted and that header's fields went into it.

No sequence of port inputs can tell the mutants from the design. A scratch simulation (not kept) ran the frozen design side by side with each mutant, and with ``load_valid`` inverted in all 24 contexts, through eleven of the twelve runs. It saw no difference on any output at any clock edge after the first reset. The random-start run was left out, because there the two copies start from different random states. The mutants check left both mutants undecided within its time limit.

Mutant 98 holds bit 31 of the ``DROP_CONTEXT`` counter at 0. That bit first rises after 2^31 context misses. The engine drops at most one header a lookup slot of two cycles, so the bit needs at least 2^32 core cycles, which is 3.8 s of operation at 1.125 GHz. The workload run simulates about 36,000 core cycles a second of wall time, so reaching the bit would take about a day and a half of simulation against the 40-second budget of all runs. No port can preset a counter, because the interface clears the counters only by a core reset, and the bench may not reach inside the design.

Checks seen to fail
-------------------

Each check added here was run once on a bad input, made in a scratch copy that is not kept, and failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad input
     - What it printed
   * - ``test=mgmt_reset``, reads after the release
     - the RTL with mutant 14, also over 61 management clock phases (every one failed, and the frozen RTL passed at every one)
     - ``counter read after mgmt_rst_n rose trailed the local read by 4 edges, expected 3``
   * - ``test=mgmt_reset``, counter value after the release
     - an expected value one too high
     - ``DROP_SG read just after mgmt_rst_n rose gave 3, expected 4``
   * - ``test=mgmt_reset``, wait for clear edges
     - a clearance no phase can meet
     - ``no run of management edges clear of the core edges``
   * - ``test=workload``, bank of a node
     - list rows of bank 2 left out of the index
     - ``is no single loaded list node`` for the first node read from bank 2
   * - ``test=workload``, every bank seen
     - bank 3 nodes counted as bank 2
     - ``no further list node read from OIF bank 3``
   * - ``test=workload``, figures against the checks
     - the checked maximum gap raised by one
     - ``latency figures disagree with the checks``
   * - ``test=workload``, headers and requests measured
     - an empty header range, and a request count past the record
     - ``no first request to measure``, ``too many requests for the latency figures``
   * - ``test=workload``, rows to rewrite and writes landed
     - an empty list index, and no row write sent
     - ``no list node loaded in OIF bank 0``, ``only 0 OIF row writes landed in the stream``
   * - ``make check-latency``
     - a bench that prints no ``node_gap_row_writes_cycles``
     - ``CHECK latency: FAIL no node_gap_row_writes_cycles figure``
   * - ``make bench-contexts-11``
     - a top whose default is 16, a bench that prints no ``long_list_cycles_per_node``, a broken bench source, and a case file with one expected request changed
     - the missing default, ``long_lists: no long_list_cycles_per_node figure``, the first Verilator error, and the ``BENCH FAIL`` line

The acknowledge check of the reads after the release (``not acknowledged``) was not made to fail.
