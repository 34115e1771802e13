Routing trial on the first clock tree
=====================================

We took the netlist of commit ``a1662fa`` through the project's clock tree stage (the flow of ``18224e8``) and on to global and detailed routing, in a scratch build, to see how the floorplan routes before the RTL change that ``rep_ready`` needed. Global routing had the stock 25% reduction lowered to 15% on M2 to M7 (``flow/route_pre_global.tcl``). The run was stopped in detailed routing, so it has no GDS and no sign-off figures.

Global route
------------

The tool's lines (``5_1_grt.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          4985270       1010611           20.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 621803 um
   repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
          0* | ... |  -175.334 |  -108369.9 |   -24712.8 |    409 | u_oif_walk.g_first\[19\].u_entry_gate.u_icg/ENA
         45* | ... |  -121.416 |  -106686.8 |   -20878.0 |    409 | u_rep_egress.u_output_gate.u_icg/ENA

Global routing had no overflow in total, but the congestion map (``trial_route_congestion.png``) is red along the whole spine above the macros and in the channel mouths, and 100% over the OIF walk's contexts near x = 280 um. Timing repair stopped on the clock-gate enable that ``rep_ready`` drives, which it cannot mend: the gate's clock arrives ahead of the registers it feeds. Setup also missed on the header accept logic, the OIF bank enables and the OIF macros' write data, several of those paths carrying hold buffers that the tree stage had put in.

.. image:: trial_route_congestion.png
   :width: 100%

Detailed route
--------------

Eight threads, peak 21.7 GB. The tool's lines (``5_2_route.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16713.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    455      0    324      0    251      0     37      0     19      0      1
   Metal Spacing       11    364      0   1196      0    605      0    256      0     49      0      4
   Short                0   1472    113    899     31    626     50    402     27    221      6     10
   eolKeepOut           0   2388      0   1077      0   1431      0    195      0     84      0      6
   [INFO DRT-0267] cpu time = 01:51:53, elapsed time = 00:16:29, memory = 17151.53 (MB), peak = 18852.38 (MB)
   ...
   [INFO DRT-0199]   Number of violations = 5370.     (1st iteration, 22:55 elapsed)
   [INFO DRT-0199]   Number of violations = 5139.     (2nd iteration, 17:44 elapsed)
   [INFO DRT-0199]   Number of violations = 2481.     (3rd iteration, 32:58 elapsed)

It was stopped in the fourth iteration, after an hour and a half, with 2,212 violations left.

Diagnosis and fix
-----------------

Most violations are shorts, spacing and end-of-line rules on M2 to M4, at the cells' pins, where the congestion map is hottest. The cells fill only about a sixth of the room between the macros, but the placer's target density of 0.65 packed them into the spine and the channel mouths. The next placement takes a target density of 0.40 (``flow/config.mk``), and the clock-gate enable behind ``rep_ready`` became a plain load select in ``rep_egress`` (commit ``df31f07``).
