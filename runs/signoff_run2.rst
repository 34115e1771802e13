Whole sign-off run 2: run H, routed without an ECO
==================================================

Database: run H (RTL ``bd10803``, flow ``7f28724`` through detailed route), finished by ``make finish``
with the ECO stamp taken as made, because the ECO stage had stopped on DRT-1231 (record "Detailed
routing of run F, the ECO stage, and the context macros' stack"). Command: ``signoff run
signoff/mvpn_disp.toml -j 10 --record``, signoff 1.6d, against the pending rows of the first routed run.

.. code-block:: text

   SIGNOFF FAIL mvpn_disp (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- routing, drc, lvs: every item passed; each check failed only on its stale pending row from the first
  routed run ("nothing fails under the pending row"). Those rows are removed.
- slack (open): setup passes at every corner in both modes (worst +5.7 ps at SS in ``func``). Hold:

  .. code-block:: text

     fail hold/func/SS: -0.002122 ns (at least 0), scan_in[3] to u_oif_walk.g_context[1].fields[32]$_DFF_P_/SI; 1 of 10284 endpoints miss
     fail hold/func/FF: -0.003579 ns (at least 0), scan_in[4] to u_oif_walk.g_context[6].fields[33]$_DFF_P_/SI; 4 of 10284 endpoints miss, by 0.01045 ns in all

  and the same in ``shift``.
- clocks (open): ``port_skew/func/SS/clk: 0.047303 ns (at most 0.04445), u_oif_walk.g_context[6].fields[33]$_DFF_P_/CLK at 0.4411, mean 0.3938; 2 of 323 port registers over``. TT, FF and the management clock pass; clock-pin slew passes at TT.
- electrical (open): slew over 320 ps on 18 pins at SS (worst ``_18342_/A2`` 441 ps), 3 at TT and 12 at FF;
  capacitance passes.
- Passed: lock, design, bench, coverage (100% / 100%), mutants, gatesim (24 of 24 on the synthesized and
  final netlists), size, equiv, rtl, structure, crossings, placement, macros, grid, power (92.5 mW), ir
  (2.05%, 14.4 mV), corners, parasitics, constrained, exceptions, sdc, goals.
- record: figures written to ``runs/signoff.csv`` (17 figures), not compared in a recording run.

The pending rows were then set to these figures, and ``signoff run --only routing,drc,lvs,slack,clocks,electrical``
was run against them (``-j 8``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 59 s
   PASS  routing      6 of 6 items passed, 176 s
   PASS  drc          3 of 3 items passed, 347 s
   SIGNOFF PARTIAL mvpn_disp (not signed off): 3 passed; open: slack, clocks, electrical; not run: ...

The project's own checks on the same database (``make own-checks``): all 7 passed — four-state (RTL and
netlist, 0 unknown in 2,015 samples), scan (8 chains, 4,322 flops, 523 bits compared), latency (13 and 3
cycles), SLVT 1.99% of 22,819 cells, utilization 55.2%, every macro clocked ahead of its launching
registers at SS and FF, 27 bus stages with +157.5 ps worst setup slack.

``make views`` wrote GDS, LEF abstract, netlist, SDC, and a Liberty model and SPEF per corner
(SS, TT, FF, one session a corner) into ``build/views``.
