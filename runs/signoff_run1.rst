First whole sign-off run
========================

``signoff run signoff/mvpn_disp.toml`` (version 1.6d, ten jobs) on run E's capped route (RTL ``bd10803``, flow ``e97d7f2`` with ``flow/pins.tcl`` as before ``97ab5d6``; four router iterations; no ECO), both modes, SS, TT and FF, with the bump sources of ``signoff/mvpn_disp.power.toml`` and the bench workload. It took about eight minutes. The verdict:

.. code-block:: text

   SIGNOFF FAIL mvpn_disp (not signed off): 20 passed; failed: structure, crossings, routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim (all twelve runs on the synthesized and the final netlist, three random starts and all ones), size, equiv, rtl, placement, macros, grid, power, ir, corners, parasitics, constrained, exceptions, sdc, goals.

Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (func, SS)
     - -15.0 ps, 3 endpoints
   * - Hold slack (worst, SS)
     - -22.2 ps (scan input paths); 159 endpoints miss at FF
   * - Power (func, workload, TT)
     - 92.7 mW
   * - Static IR drop
     - 2.22% (15.6 mV), limit 3%
   * - Port skew (SS)
     - 72.1 ps from the mean of 461.2 ps, limit 44.45 ps
   * - Clock-pin slew (TT)
     - 61.2 ps on 6 pins, limit 60 ps
   * - Router violations (sign-off's checker)
     - 774
   * - Wire length
     - 507,428 um
   * - Placed cells, utilization
     - 21,949 cells, 55.4%

The failing items, each in ``signoff/pending``:

.. code-block:: text

   fail unread_input: 115 unread inputs not listed under [[allow]] what = "unread_input": hdr_data[0], hdr_data[10], ...
   fail unlisted/func: 64 crossings with no [[crossing]] entry: u_mgmt_regs.cnt_sel[1] (mgmt_clk) to u_drop_counters.snapshot[9] (clk)
   fail setup/func/SS: -0.015013 ns (at least 0), u_ctx_lookup.way_hit[2]$_DFF_P_/QN to u_ctx_lookup.drop_context$_SDFF_PP0_/D; 3 of 10425 endpoints miss
   fail hold/func/FF: -0.020362 ns (at least 0), hdr_data[80] to u_hdr_ingress.handle[16]$_SDFFE_PP0P_/D; 159 of 10284 endpoints miss, by 1.08 ns in all
   fail port_skew/func/SS/clk: 0.072076 ns (at most 0.04445), u_hdr_ingress.tunnel_label[10]$_SDFFE_PP0P_/CLK at 0.5333, mean 0.4612; 162 of 323 port registers over
   fail slew/func/TT: 61.161 ps (at most 60), u_oif_walk.node_data[4]$_DFF_P_/CLK; 6 of 4332 pins over
   fail slew/func/SS: 868 pins over; worst _15462_/A 0.4652 ns (at most 0.32)
   fail shorts: 34 shorts: VDD to VSS to _00852_ to _00914_, ...
   fail rules/Lef58EolKeepOut/M4: 165 in .../routing/violations.txt: VDD and _03173_ at 283.481 96.369 um, ...
   fail rule/M4.S.2: 56 of 'Min. horizontal spacing between M4 : 40nm' at (293.75, 92.32) in mvpn_disp, ...

Diagnosis
---------

- Routing, DRC and LVS fail in one cluster, x 280 to 295 um and y 87 to 96 um, in the spine over the OIF walk's contexts: the router stopped after four iterations there (see the record of run E's detailed routing). That region, not the rest of the strip, has to get room.
- Port skew: the tree stage left the header registers within 39 ps of the mean on estimated parasitics, but after routing they came 72 ps after it, and the hold misses at FF are the header inputs into those late registers. The tree stage has to leave margin for the routed clock, or set the leaves on extracted parasitics.
- Hold on ``scan_in`` paths, slew and capacitance are the ECO stage's work, which did not run on this route.
- ``structure`` and ``crossings`` need configuration entries with their reasons (the ignored header bits; the qualified crossings of the counter select), to be written and then checked by a run.

The project's own checks (``make own-checks``) on the same database all passed: four-state (RTL and final netlist, 0 unknown in 2,015 samples), scan (8 chains, 4,322 flops, 523 bits compared), latency on the final netlist (first request 13 cycles, node gap 3), SLVT share 3.46% of 21,949 cells, utilization 55.4% of the 383.8 x 109.9 um core, macros ahead of their launching registers at SS and FF, and the 27 planned bus stages at +47.4 ps worst at SS from the routed parasitics.
