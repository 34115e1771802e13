Clock tree with macro offsets (first trial)
===========================================

We ran ``make cts`` on the trial placement of commit ``a1662fa`` with the project's tree stage (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, settings in ``flow/backend.mk``). The macros are taken off the clock before the tree is built. Afterwards each face-to-face pair gets its own buffer in its channel, tapped from a nearby net of the ungated tree and sized so that the pair is clocked 40 to 50 ps ahead of the earliest register that launches its inputs at FF. The port budgets are then read again from the constraints, and setup and hold are repaired. This stage is still being developed, so the figures are a first trial, not a result.

Offsets of the macro clock against their launching registers, from the stage's own report (``MACRO OFFSET``):

.. code-block:: text

   MACRO OFFSET u_ctx_lookup.u_bank0.u_macro     fast  48.8 ps, slow  82.1 ps
   MACRO OFFSET u_oif_walk.u_bank0.u_macro       fast  43.7 ps, slow  50.1 ps
   MACRO OFFSET u_sg_station1.u_bank0.u_macro    fast  48.7 ps, slow  60.6 ps
   MACRO OFFSET u_sg_station3.u_bank0.u_macro    fast  36.4 ps, slow  72.9 ps

At FF, 14 of the 16 macros lie in the 40 to 50 ps window and the (S,G) pair 3 lies at 36.4 and 37.0 ps. The offsets grow at SS, where the tree is slower. Hold repair then needed 2,913 buffers (against 5,327 and 6,261 failing endpoints with the stock tree) and closed hold to +5.0 ps at the repair's margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Project tree stage
   * - Macros ahead of their launching registers at FF
     - no (macros balanced with the registers)
     - 36.4 to 50.3 ps
   * - Hold buffers
     - 5,327, stopped at the buffer limit
     - 2,913
   * - Hold WNS after repair
     - -479.7 ps
     - +5.0 ps
   * - Setup WNS after repair, SS
     - not reached
     - -115.6 ps

The setup miss is one path: ``rep_ready`` into the enable of the clock gate of the output word (``u_rep_egress.u_output_gate``). The gate's clock arrives ahead of the flops that it feeds, and the port leaves only 417 ps after its 445 ps input delay. The fix is in the RTL: ``rep_ready`` must reach only the output skid register, not a clock-gate enable. It is not made yet, so nothing was routed on this floorplan.
