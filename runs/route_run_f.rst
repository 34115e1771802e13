Detailed routing of run F, the ECO stage, and the context macros' stack (runs F, G, H)
===================================================================================

Run F (RTL ``bd10803``, flow ``8a23c08``: station registers spread, record "Station registers and the
routing cluster over the OIF walk") was the first run whose detailed route converged.

Global route
------------

Judged at global route first, on one tree (4_cts of run F), two layer reductions (``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - Reduction on M2 to M7
     - Overflow
     - Wire (um)
     - Setup WNS at SS
     - Hold WNS at FF
   * - 15% (committed before)
     - 0
     - 334,385
     - +14.2 ps
     - +5.0 ps
   * - 30%
     - 0
     - 336,956
     - +12.0 ps
     - +5.0 ps

Run E's placement had overflowed at 35% for 50 minutes; with the spread station registers 30% routes
in under three minutes, so the flow now uses 30%, whose guides leave the detailed router more room.
The tree stage was then run again with the port-leaf repeaters allowed to move up to three levels
(flow ``c36896e``); its global route at 30% had no overflow, 337,151 um of wire, setup +10.5 ps at SS
and hold +4.2 ps at FF. That tree is run F.

Detailed route
--------------

Twelve threads, the flow's default of up to 64 iterations (``5_2_route.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6345.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 591.
   [INFO DRT-0199]   Number of violations = 372.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.      (iterations 5 to 63)
   Viol/Layer          M4
   Metal Spacing        2
   [INFO DRT-0267] cpu time = 04:04:17, elapsed time = 00:28:37, memory = 16822.66 (MB), peak = 19852.80 (MB)
   Total wire length = 297707 um.

The two that stayed (``5_route_drc.rpt``):

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_ctx_lookup.u_bank0.u_macro net:u_ctx_lookup.u_bank1.rdata\[0\]
     bbox = (34.8560, 44.1600) - (34.8800, 44.2080) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_ctx_lookup.u_bank2.u_macro net:u_ctx_lookup.u_bank3.rdata\[0\]
     bbox = (49.8800, 44.1600) - (49.9040, 44.2080) on Layer M4

Diagnosis: the context macros are stacked two to a column and abutted. The upper macro's lowest pin
(``rd_out[0]``, M4, 48 to 72 nm above its lower edge) lies 48 nm from the lower macro's M4 blockage,
and M4's spacing table asks 72 nm next to wide metal. No route can reach that pin legally, so the
violation belongs to the floorplan.

Fix, run G and run H
--------------------

Run G stacked the context macros one row (0.27 um) apart. Its detailed route stopped in the first
iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_ctx_lookup.bank_addr\[1\] in worker of routeBox ( 47880 79800 ) ( 51870 83790 ).
   Error: detail_route.tcl, 54 DRT-0255

0.27 um is 5.625 M4 pitches (48 nm), so the upper macros' M4 pins fell between tracks, and M4 takes
wires only on its tracks. The gap is now ``MACRO_STACK_GAP`` = 0.096 um, two M4 tracks
(``flow/config.mk``, ``flow/macros.tcl``; the floorplan check places the upper macro with it too).
Run H is built from the floorplan with it.

ECO stage, first try on run F
-----------------------------

The ECO stage (``flow/eco_repair.tcl``) extracted run F's route and read (``5_4_eco.log``):

.. code-block:: text

   ECO before, slow: setup WNS 29.0 ps TNS 0.0 ps, hold WNS 2.0 ps TNS 0.0 ps
   ECO before, fast: setup WNS 201.0 ps TNS 0.0 ps, hold WNS -4.4 ps TNS -32.0 ps
   PORT CLOCKS clk: 439 port registers on 32 leaves, mean arrival of all registers 394.2 ps at SS
   ECO PORT CLOCKS 2 delay buffers added, 0 leaves late by more than 20 ps

On the extracted parasitics every port leaf lay within -20.2 to +15.0 ps of the mean at SS (run E: up
to +75 ps), so the halfway repeaters and the moves up the tree hold once routed. Repair added 7 slew
buffers and 51 hold buffers; 120 nets changed. Routing only those nets among the kept wires failed:

.. code-block:: text

       Completing 30% with 273411 violations.
       Completing 100% with 665111 violations.
   Error: checkConnectivity break, net _00000_
   make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The stage now destroys every signal wire after the incremental global route and routes again from the
guides.

ECO stage, second try on run F, and a whole sign-off run
--------------------------------------------------------

The second try destroyed every signal wire after the incremental global route and ran the detailed
router again in the same session. It ended as the first route had, on the 2 M4 spacing violations
at the stacked context macros, and the stage's extracted timing read setup +27.1 ps at SS and hold
+0.1 ps at FF. ``make finish`` and a whole ``signoff run`` (seven jobs) followed:

.. code-block:: text

   SIGNOFF FAIL mvpn_disp (not signed off): 22 passed; failed: slack, record; open: routing, drc, lvs, clocks, electrical

- slack: every setup and hold item passed in both modes at SS, TT and FF; the check failed only because
  the pending row for slack no longer covered a failure.
- clocks: port skew passed at every corner; clock-pin slew was 60.6 ps at TT on one pin
  (``u_oif_walk.load_length[4]``) against 60 ps.
- electrical: 8 pins over the slew limit at SS (worst 506 ps) and 1 over the capacitance limit.
- routing: sign-off's router check found thousands of faults that the router had not reported, among them
  16,659 Min_Area on M2 and 957 corner spacing on M3, spread over the whole block; drc found 10,300
  V1 enclosures by M2 and corner spacing on M2 and M3 in the windows drawn; lvs and drc found 2 wires of
  the database missing from the GDS.

On run H the same check passed on the route before any ECO (``signoff run --only routing`` on
``5_route.odb``: 6 of 6), so the damage came from routing again in the ECO's own session, whose cause
was not found. The ECO stage now writes the repaired, unwired database with its guides
(``5_4_eco_grt.odb``) and routes it in a second session (``flow/eco_route.tcl``) as the route stage does.

ECO stage on run H
------------------

Run H's route (0 router violations) read, on the stage's extraction, setup -3.1 ps at SS on 11
endpoints (TNS -11.0 ps) and hold -2.6 ps at FF (TNS -6.9 ps); seven port leaves came 40.5 to 42.4 ps
after the mean at SS. Larger leaf buffers and drivers did not bring them forward and were put back
(``ECO PORT CLOCKS 0 larger buffers kept on late leaves``).

- Third try (every wire routed again in a session of its own, database written after extraction):
  0 router violations, then setup +21.4 ps at SS and hold +1.3 ps at FF on the stage's extraction.
  Sign-off's routing check failed on it and said why:

  .. code-block:: text

     note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

  The same extraction at the start of the first try's session had stripped the patches of every kept
  wire, which is what the router met there (273,411 violations, then the crash). On that database,
  ``signoff run --only slack,clocks,electrical`` passed slack in both modes at every corner and found
  port skew 47.8 ps at SS on 2 of 323 port registers (TT and FF passed), clock-pin slew passed, and
  9 pins over the slew limit at SS (worst 414 ps) and 3 at FF (323 ps).
- The third try again with the database written before extraction was stopped in its second
  iteration, for time.
- Fourth try (the committed stage: extraction in a session of its own, only the 386 changed nets routed
  again, 20% slew and capacitance margin in the repair): 2,190 and then 522 router violations after
  iterations 0 and 1; iteration 2 stopped on a pin without an access point:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_drop_counters.snapshot\[7\]$_DFF_P_/SE does not have access point
     Error: eco_repair.tcl, 127 DRT-1231

  The stage now destroys that pin's net's wires and routes again, up to five times. That version has
  not run.

The final database of this session is run H's route without an ECO (``make finish`` with the ECO stamp
taken as made, ``-o .../5_4_eco.done``): the flow's final report reads setup -3.1 ps at SS and hold
-2.6 ps at FF. Its whole sign-off run is recorded in ``runs/signoff_run2.rst``.

A fifth try ran the committed stage on the same database (fourteen threads). It repeated the fourth try
(2,190 and 522 violations), met the same DRT-1231, and the retry took effect:

.. code-block:: text

   ECO DRT-1231 on u_drop_counters.snapshot\[7\]$_DFF_P_/SE: net net10922 routed again
   [INFO DRT-0199]   Number of violations = 2768.

The router then started again from its first iteration; the try was still routing when this record was
written, and its result is not known.
