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

The floorplan check (``make floorplan-check``) holds every station register of the placed design to its zone and the flow's routing layers to M2 to M7. The setup slack of every planned stage is measured by ``make check-bus-slack``. On the placed design of the trial placement, with parasitics estimated from placement, every one of the 27 stages meets setup at SS, the worst by 188.3 ps (the (S,G) result chain from station 1). On the routed database of run H it passes again, and ``make bus-routes`` counts the repeaters and the wire of every stage there (below). No check holds the repeater counts to their budget.

Routed figures of run H
-----------------------

Run H (RTL ``bd10803``, flow ``7f28724``, routed without an ECO) is the first routed database measured against the plan. The slack comes from ``make check-bus-slack`` on its final database with the flow's extracted parasitics. Repeaters and wire come from ``make bus-routes`` (``scripts/bus_routes.tcl``), which reads the same database. For each stage it follows the logic from the launching station's registers to the D pins of the capturing station, pairing stations as the slack check does, and counts the repeaters (cells with one input and one output) in series on each bit. The wire of the stage's nets is summed from their routed paths on each layer. Whole nets are counted with their branches to other loads, and a net shared by two stages of a bus counts once in the bus.

.. list-table:: Planned bus stages, routed (run H)
   :header-rows: 1

   * - Bus
     - From
     - To
     - Setup slack at SS (ps)
     - Bits
     - Repeaters in series, largest
     - Repeaters
     - Wire (um)
   * - ``sg_index_tag``
     - e4 context_pair
     - e5 sg_pair0
     - 329.5
     - 106
     - 6
     - 350
     - 19,866
   * - ``sg_index_tag``
     - e4 context_pair
     - e5 sg_pair1
     - 357.6
     - 106
     - 6
     - 393
     - 22,528
   * - ``sg_index_tag``
     - e4 context_pair
     - e5 sg_pair2
     - 335.2
     - 106
     - 6
     - 426
     - 24,836
   * - ``sg_index_tag``
     - e4 context_pair
     - e5 sg_pair3
     - 289.3
     - 106
     - 7
     - 424
     - 23,719
   * - ``sg_result_chain``
     - e7 sg_pair0
     - e8 sg_pair3
     - 157.5
     - 12
     - 3
     - 20
     - 4,241
   * - ``sg_result_chain``
     - e7 sg_pair1
     - e8 sg_pair3
     - 257.8
     - 12
     - 4
     - 18
     - 2,877
   * - ``sg_result_chain``
     - e7 sg_pair2
     - e8 sg_pair3
     - 297.0
     - 12
     - 3
     - 17
     - 1,720
   * - ``sg_result_chain``
     - e7 sg_pair3
     - e8 sg_pair3
     - 326.0
     - 12
     - 3
     - 16
     - 1,309
   * - ``context_fields``
     - e4 context_pair
     - e6 context_pair
     - 425.5
     - 16
     - 3
     - 23
     - 1,741
   * - ``context_fields``
     - e6 context_pair
     - e8 sg_pair3
     - 462.5
     - 10
     - 3
     - 24
     - 1,690
   * - ``handle_length``
     - e1 west
     - e2 middle_third
     - 387.1
     - 42
     - 5
     - 106
     - 7,256
   * - ``handle_length``
     - e2 middle_third
     - e3 oif_pair0
     - 238.6
     - 864
     - 6
     - 144
     - 8,836
   * - ``row_write``
     - e0 west
     - e1 context_pair
     - 449.7
     - 64
     - 4
     - 139
     - 6,320
   * - ``row_write``
     - e0 west
     - e4 context_pair
     - 483.3
     - 98
     - 4
     - 214
     - 3,587
   * - ``row_write``
     - e0 west
     - e9 oif_pair0
     - 192.7
     - 128
     - 6
     - 452
     - 40,909
   * - ``drop_events``
     - e4 context_pair
     - e10 west
     - 669.8
     - 1
     - 3
     - 3
     - 11
   * - ``drop_events``
     - e9 sg_pair3
     - e10 west
     - 499.0
     - 2
     - 3
     - 6
     - 503
   * - ``walk_free``
     - e13 oif_pair0
     - e14 middle_third
     - 529.0
     - 24
     - 2
     - 29
     - 3,930
   * - ``walk_free``
     - e14 middle_third
     - e15 west
     - 403.1
     - 24
     - 5
     - 110
     - 6,230
   * - ``synchronous_reset``
     - e0 quarter0
     - e1 quarter0
     - 515.2
     - 1
     - 1
     - 1
     - 143
   * - ``synchronous_reset``
     - e0 quarter0
     - e1 quarter1
     - 589.5
     - 1
     - 0
     - 0
     - 85
   * - ``synchronous_reset``
     - e0 quarter0
     - e1 quarter2
     - 571.3
     - 1
     - 1
     - 1
     - 88
   * - ``synchronous_reset``
     - e0 quarter0
     - e1 quarter3
     - 440.6
     - 1
     - 3
     - 3
     - 267
   * - ``synchronous_reset``
     - e1 quarter0
     - e2 quarter0
     - 616.0
     - 4
     - 2
     - 2
     - 66
   * - ``synchronous_reset``
     - e1 quarter1
     - e2 quarter0
     - 670.3
     - 3
     - 1
     - 1
     - 3
   * - ``synchronous_reset``
     - e1 quarter2
     - e2 quarter0
     - 654.7
     - 2
     - 1
     - 1
     - 78
   * - ``synchronous_reset``
     - e1 quarter3
     - e2 quarter0
     - 615.9
     - 2
     - 2
     - 2
     - 161

Every stage meets setup at SS, the worst by 157.5 ps on the (S,G) result chain from station 0, against 188.3 ps on the trial placement.

.. list-table:: Planned buses, routed (run H)
   :header-rows: 1

   * - Bus
     - Repeaters per bit, budget
     - In series, largest
     - Repeaters
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - M5 (um)
     - M6 (um)
     - M7 (um)
     - On the planned layer
   * - ``sg_index_tag``
     - 2
     - 7
     - 521
     - 12,271
     - 6,920
     - 2,690
     - 1,167
     - 8,592
     - 0
     - 27% (M6)
   * - ``sg_result_chain``
     - 3
     - 4
     - 29
     - 480
     - 1,353
     - 220
     - 291
     - 2,551
     - 0
     - 52% (M6)
   * - ``context_fields``
     - 3
     - 3
     - 47
     - 802
     - 649
     - 915
     - 172
     - 825
     - 68
     - 24% (M6)
   * - ``handle_length``
     - 5
     - 6
     - 250
     - 2,631
     - 2,346
     - 2,172
     - 829
     - 8,112
     - 2
     - 50% (M6)
   * - ``row_write``
     - 5
     - 6 (5 without hold buffers)
     - 633 and 18 hold buffers
     - 11,516
     - 3,073
     - 16,682
     - 865
     - 10,394
     - 1
     - 24% (M6)
   * - ``drop_events``
     - 4
     - 3
     - 9
     - 21
     - 29
     - 155
     - 12
     - 296
     - 0
     - 30% (M4)
   * - ``walk_free``
     - 6
     - 5
     - 139
     - 1,943
     - 1,049
     - 3,343
     - 841
     - 2,977
     - 7
     - 29% (M6)
   * - ``synchronous_reset``
     - 7
     - 3
     - 10
     - 89
     - 262
     - 1
     - 94
     - 187
     - 0
     - 29% (M6)

- Four buses have more repeaters in series than their budget: ``sg_index_tag``, ``sg_result_chain``, ``handle_length`` and ``row_write`` (the last only with its hold buffers). The others stay within it. The deepest bit of ``sg_index_tag``, into station 3, passes two buffers from placement repair and five wire repeaters that the flow placed in the macro channels, down to about y = 22 um and back up to the spine (a trace of that bit on run H). Every one of their stages keeps at least 157.5 ps of setup slack at SS.
- On the buses planned along M6, M6 carries 24 to 52% of the wire. The share is low partly because whole nets are counted, and their local branches run on M2 and M3. ``row_write`` has more wire on M4, in the spine, than on M6 over the macros, and ``drop_events``, planned on M4, has more on M6 than on M4.
- M7 is hardly used by any bus, and the whole design has 362 um on it (whole sign-off run 2). The vertical runs into the channels are on M3 and M5.
