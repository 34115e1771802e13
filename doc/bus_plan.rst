mvpn_disp bus plan
==================

Every bus that crosses more than a quarter of the strip (about 96 um of the 383.3 um core) is planned here: where its stations stand, which layers it uses, and how many repeaters it may take. The machine-readable copy is ``flow/bus_plan.json``. The flow reads it to hold each station register in its zone after global placement, and the floorplan check fails if a placed station register lies outside its zone by more than 5 um.

Zones follow the placed bank row, so the plan holds whatever the outline is: ``west`` (header zone), ``context_pair``, ``sg_pair0`` to ``sg_pair3``, ``rpf_gap``, ``oif_pair0`` and ``oif_pair1``, ``east`` (output zone), the quarters ``quarter0`` to ``quarter3`` and the ``middle_third`` of the core width.

Layers
------

M4 and M6 are the horizontal layers and M5 and M7 the vertical ones. East-west runs use M6 in the spine and over the macros, which block only M1 to M4. Drops into the channels use M5 and M7. Repeaters are budgeted at one every 60 to 80 um at SS, which is the per-bit count below.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 24 8 10 8 30

   * - Bus
     - Bits
     - From, to
     - Length (um)
     - Layers
     - Repeaters per bit
     - Stations (edge, zone)
   * - ``sg_index_tag``
     - 86
     - (S,G) index and tag register, four (S,G) stations
     - 150
     - M6, drops M5/M7
     - 2
     - context stage at edge 4 (context pair); one station per (S,G) pair at edge 5
   * - ``sg_result_chain``
     - 22
     - station 0, RPF check
     - 170
     - M6, drops M5
     - 3
     - hit and payload at each station at edge 7; result at edge 8 between (S,G) pair 3 and OIF pair 0
   * - ``context_fields``
     - 40
     - context stage, RPF check
     - 210
     - M6, drops M5
     - 3
     - root PE, context number and miss at edge 4 (context pair); carried through edges 5 to 7; result at edge 8 near the RPF gap
   * - ``handle_length``
     - 36
     - header input register, walk contexts
     - 310
     - M6, drops M5
     - 5
     - header zone; one mid-strip station (middle third); context storage over the OIF pairs
   * - ``row_write``
     - 150
     - write unit, every table group
     - 300
     - M6 over the macros, drops M5/M7
     - 5
     - write unit (west); context and (S,G) group data at the context pair; OIF group data at the OIF pairs
   * - ``drop_events``
     - 3
     - context stage and RPF check, drop counters
     - 220
     - M4, drops M5
     - 4
     - registered at the context pair and at the RPF gap, and again at the counters in the west
   * - ``walk_free``
     - 24
     - walk contexts, ``hdr_ready`` register
     - 350
     - M6, drops M5
     - 6
     - free pulses at the OIF pairs; one mid-strip station (middle third); the free map in the header zone
   * - ``synchronous_reset``
     - 1
     - core reset synchronizer, every core flop
     - 383
     - M6, drops M5
     - 7
     - one tree register per quarter of the strip, then one per unit

The row-write data is held from the copy to the acknowledge, so its path to each group has several cycles of slack, although it is timed as a one-cycle path. The reset tree and the handle bus have one full cycle per station.

Checked and not checked
-----------------------

The floorplan check (``make floorplan-check``) holds every station register of the placed design to its zone and the flow's routing layers to M2 to M7. The setup slack of every planned stage is measured by ``make check-bus-slack``. On the placed design of the trial placement, with parasitics estimated from placement, every one of the 27 stages meets setup at SS, the worst by 188.3 ps (the (S,G) result chain from station 1). It has not run on a routed database yet. Repeater counts are a budget only; no script counts them.
