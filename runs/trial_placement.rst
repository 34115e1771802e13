Trial netlist and placement
===========================

Run ``make place`` at commit ``c945b1a`` with the RTL of that commit (``WALK_CONTEXTS`` = 24), eight threads, SS corner for synthesis and placement, clocks ideal. Figures below come from ``build/flow/reports/asap7/mvpn_disp/base``.

First synthesis and the size of the design
------------------------------------------

The first synthesis at 16 walk contexts gave about 10,100 cells. At 24 contexts, the largest value the specification accepts, it gives:

.. code-block:: text

   14465 2.14E+04 cells
   Chip area for module '\mvpn_disp': 21423.421700
     of which used for sequential elements: 1264.086000 (5.90%)

The planned size is about 50,000 placed cells. No accepted value of ``WALK_CONTEXTS`` reaches it, because each context adds about 50 flops, so the parameter is 24 and the shortfall is recorded, not padded. Placement brings the count to 18,291 cells without taps.

Outline at 52%
--------------

The first placement used the plan's first-cut outline of 431 by 123 um, sized for 8,000 um2 of cells. With 2,160 um2 of synthesized cells it reached only 41% utilization, and the floorplan check failed:

.. code-block:: text

   FAIL utilization: 40.6% of the core against the planned 52%

The seven macro pairs need 339.1 um, and the plan had given 92 um to the header zone, the RPF gap and the output zone. We cut those to 16, 14.2 and 14 um, none under the 14 um that a tap row needs, so the 52% outline of 383.3 by 109.6 um holds the bank row. Two flow faults showed up on the narrower strip:

- The stock macro stage calls ``rtl_macro_placer`` after the project's own macro script, and its area check stopped with ``[ERROR MPL-0065] The movable cells do not fit in the macro placement area`` although every macro was already fixed. The macro script now replaces that call with a note.
- The station script moved a register that two buses name (``u_hdr_ingress.busy*``) twice and failed with ``ODB-0359``. It now leaves a register where the first station put it, and narrows its spreading band to the zone.

Repair buffers came out of placement without supply connections (7,808 unconnected supply pins in ``make place-checks``). Placement repair now ends with ``global_connect``, and the check passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 431 x 123 um outline (first run)
     - 383 x 110 um outline
   * - Core utilization at synthesis
     - 40.6%
     - 51.9%
   * - Placed utilization
     - 43%
     - 54.6%
   * - Placed setup slack, func, SS
     - +2.8 ps
     - +36.9 ps
   * - Hold slack, FF, before the tree
     - -6.6 ps
     - not repaired before the tree
   * - SLVT share
     - 2.2%
     - 2.2%
   * - Floorplan check
     - fails on utilization
     - passes
   * - Early sign-off (lock, placement, constrained, exceptions, sdc)
     - sdc failed (ports with no limit)
     - all pass

The placed worst path runs from ``hdr_valid`` through the context-allocation logic into ``u_hdr_ingress.busy``. The ``hdr_valid`` input net alone carries 82 ps of wire delay, because the allocation logic that it feeds is spread over the west zone and the spine. That is the path to watch at the clock tree.

Not run here: clock tree, routing, hold repair, IR drop and DRC.
