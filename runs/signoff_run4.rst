Whole sign-off run 4 and the release run: run J
================================================

Database: run J, ``make signoff BACKEND_CORES=8 ROUTE_CORES=8`` from a fresh clone of ``7cb04f5`` with an empty ``build/`` (RTL ``bd10803``), through GDS with the ECO stage. ``make signoff`` ran ``signoff run signoff/mvpn_disp.toml --record`` (signoff 1.6d) with an empty ``signoff/pending``, then the project's own checks. Whole sign-off run 3 was the same on run I (fresh clone of ``380933d``, the same flow) and gave the same figures, with the run H pending rows still in place.

.. code-block:: text

   SIGNOFF FAIL mvpn_disp (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: setup passes at every corner in both modes (worst +19.2 ps at SS, +162.1 at TT, +216.4 at FF). Hold passes at SS (+12.6 ps) and TT (+10.5 ps) and misses at FF on one endpoint, in both modes:

  .. code-block:: text

     fail hold/func/FF -0.002267 ns (at least 0), u_table_write.wr_data[12]$_DFF_P_/QN to u_ctx_lookup.write_data[12]$_SDFF_PN0_/D; 1 of 10284 endpoints miss

- electrical: ``fail slew/func/FF 1 pins over; worst place8680/A 0.3208 ns (at most 0.32)``, and the same in ``shift``. SS (309.3 ps on that pin), TT and capacitance pass.
- clocks: passes. Port skew 22.7 ps at worst against 44.45 ps, clock-pin slew 46.8 ps at TT.
- Passed as well: design, bench, coverage (100% and 100%), mutants (96.7% and 90%), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0 router violations), drc, lvs, power (93.1 mW), ir (2.19%, 15.4 mV), corners, parasitics, constrained, exceptions, sdc, goals (die area 44,324.7 um2 among them).
- lock is not applicable in this clone, which has no lock folder beside it. CI compares the lock on every landing.
- record: 28 figures written to ``runs/signoff.csv``.

The own checks on the same database all passed: four-state (RTL and netlist, 0 unknown in 2,015 samples), scan (8 chains, 4,322 flops, 537 bits compared), latency (first request 13 cycles for every header, node gap 3 in every OIF bank), SLVT 2.03% of 22,347 cells, utilization 55.4%, every macro clocked ahead of its launching registers at SS and FF, 27 bus stages with +181.8 ps worst setup slack.

The two misses were then written to ``signoff/pending`` with their figures.

Release run
-----------

``signoff run signoff/mvpn_disp.toml --release -j 8`` in the same clone, on the same database, with the release bars:

.. code-block:: text

   SIGNOFF FAIL mvpn_disp (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same two items fail, with the same figures. The record check passed: every main figure lies within 2% of what run 4 recorded. Then ``make`` wrote the hand-off views into ``build/views``.

The views were then placed in the small top of ``make view-check``. The check fails on them as on run H's: 958 of 1,092 port checks differ by more than 5 ps between the Liberty model and the flat netlist, the model optimistic in every case (record "View check").
