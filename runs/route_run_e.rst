Detailed routing of run E
=========================

Run E (RTL ``bd10803``, flow ``e97d7f2``, twelve threads) went from global route (no overflow, setup -50.7 ps at SS on one header register, hold -3.3 ps at FF) into detailed routing with the flow's default of up to 64 router iterations. The placement at a target density of 0.40 started with fewer violations than the routing trial (11,719 against 16,713) and fell faster, but the last iterations gained little and ran on about two threads each. The tool's lines (``5_2_route.tmp.log``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11719.     (iteration 0, 14:54 elapsed)
   [INFO DRT-0199]   Number of violations = 2747.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 2514.      (iteration 2)
   [INFO DRT-0199]   Number of violations = 940.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 568.       (iteration 4)
   [INFO DRT-0199]   Number of violations = 521.       (iteration 5)
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       20      0     44      0     60      0     13      0      6      0      1
   Short               26      3     35      1     29      0      6      0      7      0      0
   eolKeepOut          42      0     26      0     73      0     18      0      3      0      3
   [INFO DRT-0267] cpu time = 00:43:55, elapsed time = 00:21:19, memory = 18480.07 (MB), peak = 22386.47 (MB)

At about 40 violations fewer per 20-minute iteration the route would not have ended in the time this session had left, so it was stopped in its sixth iteration. The remaining violations lie mostly on M4, the macros' pin layer, and on M2 and M3; the router does not write their places until it ends, so where they cluster is not known yet.

What follows from it
--------------------

- Global routing ran with the platform's 25% reduction lowered to 15% (``flow/route_pre_global.tcl``), which the routing trial needed to avoid overflow after timing repair. With that setting the global router fills gcells that detailed routing cannot realise, so "no overflow" at global route says little here. The next routability work is judged at global route with a stricter reduction.
- Run G took run E's tree to global route with a 35% reduction on M2 to M7 instead of 15%. The router could not clear overflow: it ran four rounds of 30 extra iterations over about 50 minutes, dropping the double-spacing rule of four clock nets of the OIF walk's contexts on the way (``GRT-0273 Disabled NDR (to reduce congestion) for net: clknet_0_u_oif_walk.g_context[13].context_clock``), and was stopped. The congestion is real, worst at the OIF walk's contexts, and the floorplan or the placement there has to give it room.
- A capped route (iterations 0 to 3, passed on the command line as ``DETAILED_ROUTE_END_ITERATION=3``, not part of the committed flow) was started from the same global route to get first figures for the later stages.

Capped route
------------

The capped route repeated iterations 0 to 3 exactly (11,719, 2,747, 2,514 and 940 violations) and stopped there, with 940 router violations left in the database: 66.7 minutes on twelve threads, peak 21.9 GB. ``check_antennas`` found nothing (the kit's LEF has no antenna rules). The ECO stage was not run on it, since its own detailed route would face the same 940 violations.
