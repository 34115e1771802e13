Design review
=============

The plan was reviewed before design work by readers who had no part in it and got only the requirements and the plan. Each worked concrete cases through it and reported only faults that it could show with a failing case. A second reading of the plan added cases S1 to S4. The plan and the specification carry every fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run, and result
   * - R1
     - A macro clocked 40 ps after its launching register needs 103 ps of hold after launch at FF. Clock-to-output is 35 to 48 ps, so all 1,952 macro inputs miss hold by about 60 ps.
     - Blocking
     - Each macro is clocked 40 to 50 ps before its launching registers. The address stage pays and the read stage gains.
     - The clock tree stage's macro offsets and ``make check-clocks`` on the tree of run E (frozen RTL ``bd10803``): every macro is clocked ahead of its launching registers at SS and FF. At FF the eight (S,G) macros lie in the 40 to 50 ps window (40.1 to 45.8 ps), the four context-table macros below it (23.3 to 35.4 ps) and the four OIF macros above it (54.9 to 55.8 ps), from the stage's ``MACRO OFFSET`` lines. Hold repair at the tree closed hold at the repair's 5 ps margin with 1,645 buffers (the trial tree of ``a1662fa`` needed 2,913 and the stock tree ran out at 5,327). On the first routed run every macro is still ahead of its launching registers at SS and FF (``make check-clocks``). Sign-off hold fails at FF on 159 endpoints; the worst listed are header input registers, and which endpoints lie at macro inputs was not read out. Partly met: four pairs miss the window, and hold is not closed. Run H (flow ``7f28724``): the tree stage's last ``MACRO OFFSET`` lines put six (S,G) macros and two OIF macros in the window at FF (40.2 to 48.9 ps), two OIF macros at 51.6 and 52.4 ps, (S,G) station 0's pair at 57.1 and 57.6 ps and the context macros at 56.3 to 64.8 ps; ``make check-clocks`` on its routed database passes (every macro ahead at SS and FF), and whole sign-off run 2 misses hold only on four ``scan_in`` endpoints at FF (-3.6 ps), none at a macro input. Still partly met: eight macros lie outside the window. Run J (flow ``7cb04f5``): the macro taps are chosen again after the port leaves move, and the tree stage's last ``MACRO OFFSET`` lines put all 16 macros in the window at FF (40.3 to 50.0 ps). On the routed database after the ECO (``make check-clocks``, extracted parasitics) every macro is still ahead of its launching registers, 43.8 to 67.3 ps at FF and 57.0 to 107.5 ps at SS, and four lie in the window at FF (context banks 0 and 2, (S,G) station 0). Routing and the ECO's delay buffers moved the launching registers' clocks by up to 20 ps after the tree stage. Every macro pin meets setup and hold at SS and FF with room: the worst setup slack at a macro input is +310.6 ps (SS) and the worst hold slack +22.1 ps (FF), on paths from a macro's outputs +254.5 ps and +32.5 ps, and no hold buffer sits at a macro input (the tree stage's count by class). Met for hold and setup at every macro pin. The 40 to 50 ps window holds at the tree stage and not after routing, which costs nothing at the macro pins. Run L (release 1.1, the same tree as run J): after the ECO the macros are clocked 44.3 to 67.8 ps ahead of their launching registers at FF and 57.7 to 107.5 ps at SS, four of them in the window at FF, and every macro input has at least +313.4 ps of setup (SS) and +22.6 ps of hold (FF), every macro output path at least +255.5 ps of setup (SS) and +33.8 ps of hold (SS) (``make check-clocks``); whole sign-off run 5 passes. Met.
   * - R2
     - ``long_list_cycles_per_node`` over a whole run can never reach 1.0, because fill and drain run slower.
     - Blocking
     - Measured from the 32nd to the 96th transfer of 16 eight-node lists, divided by 64. The 16-cycle check applies only to the contention-free workload.
     - Bench run ``test=long_lists`` prints ``long_list_cycles_per_node`` 1.0 on the RTL, and the sign-off gate simulation passes that run on the final netlist of the first routed run. Pass.
   * - R3
     - The request fields added to 130 bits on the 128-bit ``rep_data``.
     - Blocking
     - Two-bit OIF count with OIFs packed from slot 0. Every node holds at least one OIF. Request exactly 128 bits, node 101 bits.
     - Bench check of a four-OIF node of all-ones fields against the bit map, in the model's self-checks and the bench. Pass on the RTL.
   * - R4
     - The registered reset tree reaches the port registers two or three edges after ``rst_n`` falls, so headers are lost uncounted and ``reg_ack`` may pulse in reset.
     - Blocking
     - A reset synchronizer beside each port group gates ``hdr_ready``, ``rep_valid`` and ``reg_ack`` low asynchronously. Those paths have ``set_max_delay`` with a written reason. The clear sweep starts after the deepest tree stage.
     - Bench runs ``test=core_reset``, ``test=mgmt_reset`` and ``test=both_resets`` drop each reset at several offsets in a cycle with every handshake input high and fail on any transfer at an edge that samples the reset low. Pass on the RTL.
   * - R5
     - Eight walk contexts give a header interval of 2.25 to 2.375 cycles for two-node lists. The context-free path was missing from the bus plan.
     - Serious
     - Floor of 11 contexts. The context is freed when its last node enters the output skid. The free path is in the bus plan with one station.
     - Bench ``test=workload`` at ``WALK_CONTEXTS`` = 24 prints ``header_interval_cycles`` 2.0. Pass. The run at the floor of 11 is not in the bench, because the bench may not override parameters.
   * - R6
     - Oldest-walk-first issue lets one OIF row write push a younger walk's node gap to five or six cycles.
     - Serious
     - Continuing reads are served in the order they became ready, and first reads after them.
     - Bench ``test=long_lists`` with OIF row writes at each phase of the three-cycle rotation; every gap at most 4. Pass on the RTL.
   * - R7
     - With a reset on the staging, command and snapshot registers, a management reset during the core's copy writes a zero or mixed row.
     - Serious
     - Those registers have no reset. A pending write completes whole or not at all, and a racing counter read returns a value the specification allows.
     - Bench runs ``test=write_reset_steps`` (``mgmt_rst_n`` over 63 cycles of a row write, every row checked by lookup) and ``test=read_reset_steps`` (``rst_n`` over 45 cycles of a counter read). Pass on the RTL.
   * - R8
     - A walk context whose clock-gate enable stays low through reset never sees the synchronous reset, and sends a request that no header caused.
     - Serious
     - Every clock-gate enable of a flop group with a reset is ORed with its domain's reset.
     - Bench ``test=random_start`` passes on the RTL. The sign-off command's gate simulation passes all twelve runs on the synthesized and on the final netlist of the first routed run (frozen RTL ``bd10803``) from three random starts and from all ones. Pass.
   * - R9
     - East-west buses were planned on M7, which is vertical in this kit.
     - Serious
     - East-west buses on M6 and M4, drops on M5 and M7.
     - The floorplan check holds the flow's layer settings to the bus plan. Pass on the placed design. The global-route congestion map of run E shows no overflow at a 15% reduction; the first routed run puts 154,000 um of wire on M6 and 16,000 um on M7, and its routing violations cluster over the OIF walk's contexts, so routing was not closed there. Run H: with the station registers spread, global routing had no overflow at a 30% reduction, detailed routing ended with 0 violations, and whole sign-off run 2 passed routing, DRC and LVS; 58,936 um of wire on M6 and 362 um on M7. Pass.
   * - R10
     - One feed point per bump 50 um apart scales to about 3.6% drop against the 3% limit.
     - Serious
     - M8 and M9 straps of 1.6 um or more, bumps modelled as their pad footprint.
     - Sign-off power and IR on the first routed run, with 16 bumps a rail (80 points) on the M9 straps as sources: 2.22% (15.6 mV) at 92.7 mW. Pass.
   * - R11
     - A pending row write waiting for a free slot never finds one at line rate.
     - Minor
     - A pending write claims the next slot by holding ``hdr_ready`` low for it.
     - Bench ``test=row_writes``: the write lands within two slots and the interval grows by one slot. Pass on the RTL.
   * - S1
     - Software cannot tell when an unlinked OIF node is safe to reuse. A walk waiting for its first read can read a node that has meanwhile been rewritten for another VPN.
     - Serious
     - ``STATUS.walks_drained``, cleared by each row write in its slot and set once every context busy in that slot has been freed. Software waits for it before reusing a node.
     - Bench ``test=row_writes`` checks ``walks_drained``. Pass on the RTL.
   * - S2
     - A counter read that meets a core reset could go unacknowledged, which would hang the register port.
     - Serious
     - The management side holds the request through the core reset. The core re-sees it after the reset and answers. Every request outside a management reset is acknowledged once.
     - Bench ``test=read_reset_steps`` steps ``rst_n`` over each cycle of a counter read; every read is acknowledged once with an allowed value. Pass on the RTL.
   * - S3
     - No order among waiting first reads allowed starvation and reordering of two packets of one flow.
     - Serious
     - First reads are served in header accept order.
     - Every bench run checks that first requests leave in accept order. Pass on the RTL.
   * - S4
     - Clock-gate enables ORed with reset would load the staging registers during a management reset, so a pending write could copy corrupted words.
     - Serious
     - The reset is ORed only into gates whose flops have a reset. The staging, command and snapshot gates are held closed during their own domain's reset.
     - Bench ``test=write_reset_steps`` steps ``mgmt_rst_n`` over a row-write crossing and checks the row by lookup, old or new and never mixed. Pass on the RTL.

The budgets reader also judged the first size limit of 100,000 cells too loose against the first estimate of 50,000. The estimate was later corrected to about 23,000 placed cells and the limit to 46,000 (specification, *Throughput*). The size check is a ceiling, and the placed count is tracked in the runs table.
