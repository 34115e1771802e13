Integration of mvpn_disp
========================

``mvpn_disp`` is handed to the chip as one flat hard block, a 3.5:1 strip with 16 fakeram macros on its south core edge, headers entering on the west edge, replication requests leaving on the east edge, and the register port, clocks, resets and scan ports on the north edge. The chip connects it to the egress parser, the replication engine and the management bus, feeds it two clocks and two resets, and supplies it from bumps over its M9 straps.

The block is signed off. Release 1.2 (RTL ``bd10803``) is the layout of run O, which was built from the tree stage with one buffer at each clock pin and routed with the ECO stage. Whole sign-off run 8 on run O ended in SIGNOFF PASS with 27 checks passed, and the release run on the same database in SIGNOFF PASS with 28 (record *Release 1.2: clock entry, sign-off constraints in the ECO, views within 5 ps*). Release 1.2 is commit ``36b6752``. Lock, frozen, antenna, rebuilt, levels, faults and record were not applicable in the clone that ran it. The figures here come from run O and from whole sign-off run 8 on it, unless a table names another run.

Release 1.1 was run L, whose views failed the view check at SS, and release 1.0 was run J, which missed hold by 2.3 ps and slew by 0.8 ps at FF.

Outline
-------

The core sits 2.16 um inside the die on every side. The macros stand on the south core edge and the spine above them carries the long buses and the logic between the tables (the specification, *Floorplan*).

.. list-table:: Outline from the run O database, areas from whole sign-off run 8
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Width by height (um)
     - Area (um2)
   * - Die
     - 0, 0
     - 388.098, 114.210
     - 388.098 by 114.210
     - 44,324.7
   * - Core
     - 2.160, 2.160
     - 385.938, 112.050
     - 383.778 by 109.890
     - 42,173.4

Pins
----

Headers enter on the west edge and requests leave on the east edge, both on M4. The register port, both clocks, both resets and the scan ports are on the north edge on M5, the register port in the west third. No pin is on the south edge. The pin placer chose the order of the bits along each edge, so a bus is not in bit order and the chip takes every bit's position from the abstract.

The tables below are generated from the LEF abstract of run O by ``make pin-table``, which runs ``scripts/pin_table.py``. They are unchanged from run L, and no pin has moved since run J. The supply pins on M8 and M9 are described under Power.

.. include:: integration_pins.rst

Clocks
------

The core clock ``clk`` runs at 889 ps (1.125 GHz) and the management clock ``mgmt_clk`` at 4 ns (250 MHz), asynchronous to it (the specification, *Parameters and names*). Both enter on the north edge and drive their own trees inside the block (the specification, *Clocks, gating and scan*). The block is closed with propagated clocks and no source latency, so every insertion delay below is counted from the block's clock pin. Insertion is taken midway between the early and late arrival of the rising edge, with the block's derates, as the project's clocks check takes it.

Each clock pin drives one BUFx24 placed against the pin (``clock_entry_clk`` and ``clock_entry_mgmt_clk``), and the tree roots hang on its output. The chip's driver therefore sees one short net and one input pin.

.. list-table:: Load on the clock pins at SS (``make check-clocks`` on run O, extracted parasitics)
   :header-rows: 1

   * - Pin
     - Loads
     - Wire (um)
     - Total capacitance (fF)
     - Release 1.1 (run M)
   * - ``clk``
     - 1 (``clock_entry_clk``)
     - 3.05
     - 2.41
     - 2 roots, 107.03 um, 14.69 fF
   * - ``mgmt_clk``
     - 1 (``clock_entry_mgmt_clk``)
     - 2.96
     - 2.48
     - 2 roots, 85.06 um, 13.50 fF

.. list-table:: Clock insertion at the port registers in ps, mean (least to most), STA on run O with the views' SPEF, one corner a session
   :header-rows: 1

   * - Registers
     - Count
     - SS
     - TT
     - FF
   * - Registers loaded from ``hdr_valid`` and ``hdr_data``
     - 171
     - 367.7 (360.0 to 376.5)
     - 280.9 (274.1 to 288.5)
     - 229.0 (222.9 to 236.0)
   * - Register driving ``hdr_ready``
     - 1
     - 376.2
     - 288.0
     - 235.5
   * - Registers loaded from ``rep_ready``
     - 136
     - 359.0 (351.7 to 364.6)
     - 265.0 (259.0 to 269.4)
     - 210.6 (205.2 to 214.7)
   * - Registers driving ``rep_valid`` and ``rep_data``
     - 129
     - 358.9 (351.7 to 364.6)
     - 264.9 (259.0 to 269.4)
     - 210.5 (205.2 to 214.7)
   * - Registers loaded from the register port (``mgmt_clk``)
     - 44
     - 226.6 (224.9 to 227.8)
     - 164.7 (162.9 to 166.1)
     - 129.1 (127.1 to 130.5)
   * - Registers driving ``reg_ack`` and ``reg_rdata`` (``mgmt_clk``)
     - 33
     - 225.8 (222.8 to 228.6)
     - 163.9 (160.8 to 166.2)
     - 128.2 (125.1 to 130.5)
   * - Every ``clk`` register
     - 4,077
     - 370.6 (318.9 to 423.7)
     - 275.4 (233.9 to 323.0)
     - 220.1 (184.7 to 264.1)
   * - Every ``mgmt_clk`` register
     - 255
     - 233.4 (222.8 to 240.8)
     - 169.4 (160.8 to 174.5)
     - 132.4 (125.1 to 136.3)

The macros are left out of every row, and the reset synchronizers that gate ``hdr_ready``, ``rep_valid`` and ``reg_ack`` are left out of the port rows. ``make check-clocks`` on run O gives the same input rows at SS and FF, while its output rows count those synchronizers too. The mean over every register of a clock is the arrival that the port budgets are referred to, and whole sign-off run 8 reports the same means at all three corners.

The specification keeps the port registers within 5% of the period of that mean (44.45 ps for ``clk``). Whole sign-off run 8 measured the largest distance as follows.

.. list-table:: Largest distance of a port register from the mean arrival in ps (whole sign-off run 8)
   :header-rows: 1

   * - Clock
     - Limit
     - SS
     - TT
     - FF
   * - ``clk``
     - 44.45
     - 18.9
     - 16.4
     - 15.9
   * - ``mgmt_clk``
     - 200
     - 10.7
     - 8.6
     - 7.3

No port register lies over the limit at any corner. The farthest at SS and TT is ``u_rep_egress.rep_data[6]``, an output register loaded from ``rep_ready``, 18.9 ps before the mean at SS. At FF it is ``u_hdr_ingress.second_label[15]``, 15.9 ps after the mean. Sign-off reports the ``clk`` row as its port skew. The ``mgmt_clk`` row is read from the same run's clock arrivals at the registers of the register port and at the ends of scan chain 7.

Timing models
^^^^^^^^^^^^^

The Liberty models were written by OpenSTA from the final database with the hand-off SDC, the clocks propagated and the source latency set to zero. The block's own clock insertion is inside every arc. Setup and hold at the inputs and clock-to-output at the outputs are measured from the clock pin, and each clock pin carries its tree as a minimum and maximum clock tree path.

The views flow writes two models for each corner. The late model (``mvpn_disp_ss.lib`` and so on) has the latest path in each clock-to-output arc, the early model (``mvpn_disp_ss_early.lib`` and so on) the earliest, and both have the same setup and hold arcs. A top reads the late model for maximum delays and the early one for minimum delays, in OpenSTA with ``read_liberty -max`` and ``read_liberty -min``. The arcs are scalars, written for 12 ps of slew on the clock pins and 20 ps on the data inputs at SS (9 and 13 ps at TT, 7 and 10 ps at FF). The clock pin slews are those that the view check's top delivers at the entry buffer (11.6 ps at SS and 6.7 ps at FF on run N's views), and the TT value lies between them without a measurement. The views of release 1.1 were written for 29 ps at SS and 16 ps at FF, which the two tree roots on each clock pin gave. The views of release 1.0 have the late model only, with no pin slews and no derates in the setup and hold arcs.

.. list-table:: Clock tree path of the Liberty models, rising edge, in ps (run O views)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - TT min
     - TT max
     - FF min
     - FF max
   * - ``clk``
     - 206.1
     - 424.6
     - 155.2
     - 325.2
     - 123.6
     - 266.8
   * - ``mgmt_clk``
     - 207.4
     - 236.4
     - 150.5
     - 171.9
     - 117.6
     - 134.7

The late and early models of a corner carry the same paths, written with the clock pin slews given above. The SS models give the clock pins 2.41 fF (``clk``) and 2.48 fF (``mgmt_clk``). The paths are 10 to 28 ps longer than in the views of release 1.1 (177.7 to 402.6 ps for ``clk`` at SS), which had no entry buffer.

The models leave out:

- The source latency, which belongs to the chip.
- The SDC's clock uncertainty, and the derates of the clock-to-output arcs, which the chip applies itself. The setup and hold arcs do carry the block's derates, because a top can't derate a check arc as the block's paths are derated.
- The reset gates. No arc runs from ``rst_n`` or ``mgmt_rst_n`` to ``hdr_ready``, ``rep_valid`` or ``reg_ack``, and each reset has only a setup check to its clock.
- The shift mode. The models describe the functional mode, and ``scan_en`` has no arc.
- Slew and capacitance limits at the pins, and internal power (only leakage is given).

Model SDC
"""""""""

Each view of the block is timed with its own files.

.. list-table:: Hand-off files by view
   :header-rows: 1

   * - View
     - Files
   * - Abstract
     - ``mvpn_disp.lef``
   * - Layout
     - ``mvpn_disp.gds``
   * - Netlist
     - ``mvpn_disp.v``
   * - Parasitics of the netlist, one file a corner
     - ``mvpn_disp_ss.spef``, ``mvpn_disp_tt.spef``, ``mvpn_disp_ff.spef``
   * - Late Liberty model (``read_liberty -max``), one a corner
     - ``mvpn_disp_ss.lib``, ``mvpn_disp_tt.lib``, ``mvpn_disp_ff.lib``
   * - Early Liberty model (``read_liberty -min``), one a corner
     - ``mvpn_disp_ss_early.lib``, ``mvpn_disp_tt_early.lib``, ``mvpn_disp_ff_early.lib``
   * - Constraints of the netlist with its SPEF (hand-off SDC)
     - ``mvpn_disp.sdc``
   * - Constraints of the Liberty models, one a corner (model SDC)
     - ``mvpn_disp_model_ss.sdc``, ``mvpn_disp_model_tt.sdc``, ``mvpn_disp_model_ff.sdc``

The hand-off SDC counts each port budget from the clock at a register pin inside the block (see Port budgets), and the model has no such pin. The model SDC of a corner therefore counts the same budgets from the clock at the block's clock pin, and states near its top the clock's insertion delay from that pin to the reference register as a variable. The late insertion is added to every ``-max`` input budget and taken from every ``-max`` output budget, and the early one is used in the same way for ``-min``, because OpenSTA times a ``-max`` budget from the late arrival at the reference pin and a ``-min`` budget from the early one, at outputs as well as inputs.

The insertion holds for the clock pin slews that the models were written for (12 ps at SS, 9 ps at TT, 7 ps at FF).

.. list-table:: Insertion delay in the model SDC files in ps (run O views)
   :header-rows: 1

   * - Variable
     - Meaning
     - SS
     - TT
     - FF
   * - ``mvpn_disp_clk_late``
     - late arrival of ``clk`` at the reference register
     - 386.73
     - 288.68
     - 231.68
   * - ``mvpn_disp_clk_early``
     - early arrival of ``clk`` at the reference register
     - 333.80
     - 248.74
     - 199.37
   * - ``mvpn_disp_mgmt_clk_late``
     - late arrival of ``mgmt_clk`` at the reference register
     - 241.32
     - 174.80
     - 136.28
   * - ``mvpn_disp_mgmt_clk_early``
     - early arrival of ``mgmt_clk`` at the reference register
     - 205.19
     - 149.26
     - 116.60
   * - ``mvpn_disp_rst_n_insertion``
     - insertion in the model's setup arc at ``rst_n``
     - 370.11
     - 271.20
     - 214.18
   * - ``mvpn_disp_mgmt_rst_n_insertion``
     - insertion in the model's setup arc at ``mgmt_rst_n``
     - 212.68
     - 155.55
     - 122.44

The reference registers are ``u_sg_station2.bank_read`` for ``clk`` and ``u_mgmt_regs.command[20]`` for ``mgmt_clk`` at every corner, the registers that the hand-off SDC names (see Port budgets).

The model SDC keeps the clocks, the uncertainty, the global derates, the loads, the case analysis on ``scan_en`` and the reset constraints of the hand-off SDC. The bounds on ``rst_n`` and ``mgmt_rst_n`` ignore clock latency, while the model's setup arc at a reset pin counts from the clock pin and holds the insertion at the synchronizers. Each bound is therefore reduced by that insertion (last two rows). Constraints on internal cells are left out, which are the gate bounds from the reset synchronizers to ``hdr_ready``, ``rep_valid`` and ``reg_ack`` and the fakeram derates.

``make view-budgets``, which ``make view-check`` runs last, times the late and early models under the model SDC as the only instance of a thin wrapper, and the netlist with its SPEF under the hand-off SDC, at SS and FF with the pin slews above. Every port's worst setup and hold slack must agree within 5 ps. The gated outputs (``hdr_ready``, ``rep_valid`` and ``reg_ack``) are compared for pessimism only, so the model may read less slack there than the netlist but not more. A model arc can't carry the bound that the hand-off SDC puts on their reset gates. On run O's views the check passes with 1,468 port checks within 5 ps.

.. list-table:: Budget check on the views of run O, flat minus model in ps
   :header-rows: 1

   * - Corner
     - Setup checks
     - Hold checks
     - Largest setup difference
     - Largest hold difference
     - ``hdr_ready`` setup, model and flat
   * - SS
     - 368
     - 366
     - +13.9 at ``hdr_ready``, -4.41 elsewhere
     - +3.15
     - 149.4 and 163.3
   * - FF
     - 368
     - 366
     - +7.5 at ``hdr_ready``, -4.26 elsewhere
     - +3.98
     - 321.6 and 329.1

The inputs agree within 0.01 ps. The outputs other than ``hdr_ready`` agree within 4.41 ps, where the models' scalar clock-to-output arcs stand in for the netlist's paths (the largest at ``rep_data[32]``). Ports without a path in either view are not counted (the 115 header bits that the block does not read and ``scan_en``, and for hold the two resets as well).

At ``hdr_ready`` the model is pessimistic. Its late clock-to-output arc there is the port's reset gate path, which leaves the block 129 ps after the path through the ready register (740.3 against 611.3 ps of late arrival at SS, STA on run O's views with the hand-off SDC). The model times that arc against the 355 ps budget, while the hand-off SDC bounds the gate path by its own 862 ps maximum delay from the synchronizers. A top that uses the model therefore reads up to 13.9 ps less setup slack at ``hdr_ready`` than the netlist gives.

Port budgets
------------

The specification (*Timing budgets*) splits each link at the port registers:

- Header inputs get 889 - 355 - 27 = 507 ps inside the block, less the 5% derate, to the input register at the west edge.
- Replication outputs get 889 - 445 - 27 = 417 ps from the output register at the east edge. ``rep_ready`` lands on the output skid register only.
- The register port gets 4,000 - 1,800 - 27 = 2,173 ps in and out.

The functional SDC gives the chip's share as input and output delays of 355 ps (header link), 445 ps (replication link) and 1,800 ps (register port), with 0 ps as the minimum. They are measured from the mean clock arrival at the block's registers (table under Clocks). Every input is driven by a ``BUFx2`` and the outputs carry 3 fF (``hdr_ready``), 10 fF (replication link) and 5 fF (register port). The chip therefore meets the budgets when its register on the far side of a link is clocked at that mean arrival. With any other clocking it times the link with the Liberty model, which carries the block's side.

The hand-off SDC names one register's clock pin as the reference of these delays (``u_sg_station2.bank_read$_SDFF_PP0_/CLK`` for ``clk`` and ``u_mgmt_regs.command[20]$_DFF_P_/CLK`` for ``mgmt_clk`` in the views of run O). That pin exists in the netlist view only, not in the Liberty model.

.. list-table:: Slack at the port registers in ps, STA on run O with the views' SPEF, one corner a session
   :header-rows: 1

   * - Paths
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``hdr_valid``, ``hdr_data`` to the header input register
     - 54.3
     - 158.4
     - 210.2
     - 59.4
     - 22.5
     - 4.5
   * - ``hdr_ready`` register to the pin
     - 278.0
     - 342.6
     - 379.5
     - 178.5
     - 130.6
     - 101.6
   * - ``rep_ready`` to the output registers
     - 58.1
     - 162.8
     - 216.5
     - 51.9
     - 31.0
     - 20.2
   * - Output registers to ``rep_valid``, ``rep_data``
     - 73.4
     - 186.6
     - 248.3
     - 115.6
     - 74.6
     - 49.7
   * - Register port inputs
     - 1,979.2
     - 2,042.1
     - 2,075.5
     - 31.8
     - 17.5
     - 8.2
   * - Register port outputs
     - 1,748.6
     - 1,887.1
     - 1,963.0
     - 112.2
     - 72.3
     - 49.3
   * - ``scan_in`` in the functional mode (half a period)
     - 180.9
     - 258.5
     - 299.8
     - 17.7
     - 11.9
     - 5.5
   * - ``scan_out`` in the functional mode (half a period)
     - 197.8
     - 274.9
     - 317.9
     - 114.9
     - 71.9
     - 46.1
   * - Reset gates to ``hdr_ready`` and ``rep_valid`` (maximum delay 862 ps)
     - 151.2
     - 238.2
     - 285.9
     -
     -
     -
   * - Reset gate to ``reg_ack`` (maximum delay 3,973 ps)
     - 1,941.0
     - 2,013.7
     - 2,055.5
     -
     -
     -

The header and replication inputs are the tightest links at SS (54.3 and 58.1 ps). The worst header path runs from ``hdr_valid`` to ``u_hdr_ingress.source[10]``, and it is also the worst setup path of whole sign-off run 8 at every corner (+54.255, +158.450 and +210.246 ps in its report). Hold is thin at FF on the header data, the scan inputs and the register port (4.5, 5.5 and 8.2 ps), so the chip must not let an input change before the reference edge. The worst header hold path at FF runs from ``hdr_data[162]`` to ``u_hdr_ingress.length[14]``. The worst hold paths of the whole block are inside it (see Scan). Every port path meets setup and hold at every corner.

Resets
------

Both resets are asserted asynchronously at the pin and released through the block's own synchronizers, and both clocks must run during a reset. The figures below are those of the interface document (*Interface of mvpn_disp*, *Resets*).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 16 cycles of ``clk``
     - ``hdr_ready`` and ``rep_valid`` fall at once, and headers and requests in flight are lost. Walk contexts, counters and the table pipeline are cleared. After release every row of every table is cleared in a 256-cycle sweep, during which ``hdr_ready`` stays low and ``STATUS.core_ready`` reads 0. The management domain runs on.
   * - ``mgmt_rst_n``
     - 8 cycles of ``mgmt_clk``
     - ``reg_ack`` falls at once and the request in progress is dropped. The staging words and ``ROW_CMD`` keep their values. The core domain runs on.

The minimum lengths cover the synchronizer, the reset tree, one edge at every gated flop and the synchronizer of a handshake level in the other domain, with margin (the specification, *Crossings and resets*). No order between the two resets is needed. A management reset during a row write lets the write complete whole or not at all, and a core reset during a crossing leaves the management side holding its request, which the core answers after its reset. Either reset may therefore be released first. Software reloads the tables after a core reset.

The functional SDC bounds each reset from its pin to the clear pins of its synchronizers by one period of its clock, without clock latency (889 ps for ``rst_n``, 4,000 ps for ``mgmt_rst_n``), and gives the release no hold relation to the clock.

.. list-table:: Worst recovery slack in ps, ``rst_n`` to a port-group synchronizer (whole sign-off run 8)
   :header-rows: 1

   * - SS
     - TT
     - FF
   * - 773.0
     - 808.1
     - 827.7

Management sequences
--------------------

The register port is a request and acknowledge handshake on ``mgmt_clk``. The sequences below are a summary of the interface document (*Interface of mvpn_disp*, *Register port* and *Row writes*).

- Row write. Write ``ROW_DATA0`` to ``ROW_DATA3`` (a context row needs only the first two), then ``ROW_CMD`` with the row, bank and table. Poll ``STATUS.pending`` until it reads 0 before the next row, because writes to the staging words and ``ROW_CMD`` are acknowledged and ignored while it is 1. The write takes one lookup slot, and headers accepted after that slot see the new row.
- Reuse of an unlinked OIF node. After the row write that unlinks the node, wait until ``STATUS.walks_drained`` reads 1 before writing the node again. Every walk that could have read the old list has then finished.
- Counter reads. ``DROP_CONTEXT``, ``DROP_SG`` and ``DROP_RPF`` cross to the core and back, so their acknowledge comes about three management cycles later than that of a local register. The counters are 32 bits wide, wrap, and are cleared only by a core reset.
- After a core reset. ``STATUS.core_ready`` reads 1 once the table-clear sweep has finished, and software then loads the tables again.

Scan
----

Every flop but the reset synchronizers is a scan flop on one of eight chains, and no chain mixes clocks. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Four chains deliver the shifted bits inverted, because an odd number of inverting outputs lies on their way.

.. list-table:: Scan chains (``make check-scan`` on run O: 8 chains, 4,322 flops, 537 bits compared, pass)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output inverted
   * - 0, 1, 4 and 5
     - ``clk``
     - 584 each
     - no
   * - 2
     - ``clk``
     - 575
     - yes
   * - 3
     - ``clk``
     - 579
     - yes
   * - 6
     - ``clk``
     - 581
     - yes
   * - 7
     - ``mgmt_clk``
     - 251
     - yes

The ten reset synchronizer flops are on no chain (same check).

The shift mode holds ``scan_en`` at 1 and runs both clocks at 10 ns (100 MHz). Its constraints assume a tester that drives every input between 0 and 3 ns after the clock edge and samples every output with a 3 ns setup and 0 ns hold, each against the mean clock arrival of the port's own domain, with a ``BUFx2`` on every input and 10 fF on every output. The sign-off configuration gives the shift mode the same port timing. In the functional mode the scan ports keep half of their clock's period (444 ps for chains 0 to 6 and 2,000 ps for chain 7).

.. list-table:: Shift mode, worst slack in ps (whole sign-off run 8)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup
     - 493.3
     - 614.9
     - 682.8
   * - Hold
     - 13.9
     - 11.4
     - 2.3

The worst hold path of the shift mode is that of the functional mode at every corner, and at every corner it is a scan input fed straight from the flop beside it. At SS and TT it runs from ``u_ctx_lookup.way_vrf[2][11]`` to ``u_ctx_lookup.way_vrf[2][10]``, and at FF from ``u_oif_walk.node_data[0]`` to ``u_oif_walk.free_pulse[12]`` (+2.3 ps). Neither mode times a change of ``scan_en``, so the tester switches it only while both clocks are stopped.

Power
-----

The block's grid ends in M8 and M9 straps at the chip's pitch (the specification, *Power*). The straps on both layers are supply pins of the abstract (supply pin table under Pins). The M9 straps run north-south over the full core height, 16 for each net, and the M8 straps run east-west below them over the full core width, 5 for each net. On both layers each VDD strap lies 3.6 um from its VSS neighbour, centre to centre.

The IR figure assumes the chip's bumps over the block as the specification describes them, 50 um apart on the M9 straps and each modelled as its pad footprint. ``make power-sources`` writes these sources from the floorplan into the sign-off configuration.

.. list-table:: Supply sources of the IR analysis (whole sign-off run 8)
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns, x of the first (um)
     - Rows, y of the centre (um)
     - Model of a bump
   * - VDD
     - 16
     - 8, 50 um apart from 9.76
     - 32.1 and 82.1
     - 16 um pad on a VDD M9 strap, five points along it
   * - VSS
     - 16
     - 8, 50 um apart from 31.16
     - 32.1 and 82.1
     - 16 um pad on a VSS M9 strap, five points along it

.. list-table:: Static IR drop with the bumps as ideal sources, 93.1 mW on the bench workload at TT (whole sign-off run 8, estimates)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
     - Limit
     - Left to the chip
   * - VDD
     - 2.197% (15.4 mV)
     - ``macro_clock_tap_0`` at (133.33, 63.45)
     - 3% (21.0 mV at 0.70 V)
     - 0.803% (5.6 mV)
   * - VSS
     - 2.09% (14.6 mV)
     - ``macro_clock_tap_1`` at (133.33, 63.72)
     - 3% (21.0 mV at 0.70 V)
     - 0.91% (6.4 mV)

The last column is what remains of the 3% per rail for the chip's grid and bumps, if the chip holds the drop from its supply to the block's cells to 3%. With fewer or other bumps over the block the sources must be written again and the IR check rerun.

Routing over and around the block
---------------------------------

M1 to M7 are the block's layers. Its signals use M2 to M7 and none runs above M7 (whole sign-off run 8). M8 and M9 are the chip's layers, and inside the block they carry only the supply straps, which are the abstract's supply pins on both layers.

The abstract obstructs every routing layer over the whole outline except a strip along the south edge. The abstract writer blocks each layer that the block uses over the bounding box of the block's shapes, and on run O that box starts at y = 0.175 um.

.. list-table:: Obstructions of the LEF abstract (run O views)
   :header-rows: 1

   * - Layers
     - x (um)
     - y (um)
   * - M1 to M9
     - 0 to 388.098
     - 0.175 to 114.210
   * - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - 0 to 388.098
     - 0.175 to 114.210

The chip therefore routes nothing across the block, on M8 and M9 neither. Its M8 and M9 grid connects to the block's M8 and M9 straps instead of crossing them. The strip below y = 0.175 um is not obstructed but lies inside the outline, and the chip keeps its wires out of it as well. Every signal pin is reached from outside the outline on its own layer, M4 on the west and east edges and M5 on the north edge.

Views
-----

``make views`` writes every view into ``build/views`` from the final database, and runs the flow to the final database first when it is missing. ``make pin-table`` then regenerates the pin tables of this note from the new abstract.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``mvpn_disp.gds``
     - copy of the final GDS
   * - Abstract
     - ``mvpn_disp.lef``
     - OpenROAD abstract writer, every occupied layer blocked (see Routing over and around the block)
   * - Netlist
     - ``mvpn_disp.v``
     - copy of the final netlist
   * - Constraints
     - ``mvpn_disp.sdc``
     - the functional SDC resolved on the layout, ``scan_en`` held at 0, no driving cells (a model would count them into its arcs)
   * - Timing models
     - ``mvpn_disp_ss.lib``, ``mvpn_disp_tt.lib``, ``mvpn_disp_ff.lib`` (late), ``mvpn_disp_ss_early.lib``, ``mvpn_disp_tt_early.lib``, ``mvpn_disp_ff_early.lib`` (early)
     - OpenSTA, one session a corner, setup and hold taken again from the derated block (see Timing models)
   * - Parasitics
     - ``mvpn_disp_ss.spef``, ``mvpn_disp_tt.spef``, ``mvpn_disp_ff.spef``
     - OpenRCX, one session a corner

One set of RC rules serves every corner, so the three SPEF files hold the same parasitics.

The fakeram macros have Liberty views at the typical corner only, which every corner uses with a 10% derate. Figures that rest on them are estimates:

- The power and the IR drop, because the macros' power is only what their typical views and the sign-off configuration state.
- Setup and hold of the paths that touch a macro, which the sign-off marks as estimates.
- The macros' clock offsets from their launching registers.

No port figure of this note touches a macro, because every data port is registered at the edge.

Open items
----------

Run O closes the item that release 1.1 left open for the chip, the view check at SS. The clock pins now drive one entry buffer each, and the models are written for the sharper clock that a top delivers there (see Timing models). In whole sign-off run 8 the worst slew is 282.5 ps at SS against 320 ps, and the worst hold path is +2.3 ps at FF inside the block (see Scan).

Nothing is open for the chip at hand-off. The two checks of the views are not part of the sign-off, and both pass on run O's views.

.. list-table:: Checks of the views at hand-off (run O)
   :header-rows: 1

   * - Check
     - Result
     - Largest difference, flat minus model
   * - View check (``make view-check``)
     - pass, 1,092 port checks within 5 ps
     - -2.3 ps at SS, -1.6 ps at FF, both on replication setup
   * - Budget check (``make view-budgets``)
     - pass, 1,468 port checks within 5 ps
     - -4.41 ps at SS and -4.26 ps at FF on ``rep_data[32]`` setup, and the gated ``hdr_ready`` (see Model SDC)

.. list-table:: View check on run O's views, largest difference per link, flat minus model in ps
   :header-rows: 1

   * - Corner
     - Header setup
     - Header hold
     - Replication setup
     - Replication hold
   * - SS
     - +1.5
     - -1.8
     - -2.3
     - -1.9
   * - FF
     - -0.5
     - -0.8
     - -1.6
     - -1.1

Views at a top
--------------

The top of the view check and the causes of release 1.1's differences are recorded in *View check: the hand-off views in a top*. The SS differences came from the clock pin's capacitance (14.69 fF in the SS model of release 1.1), which a Liberty pin can only hold as one lumped value. With the entry buffer the SS model's clock pin holds 2.41 fF, and run O's models agree with flat timing at the links within 2.3 ps at SS and 1.6 ps at FF. A top can therefore time the links with the models at both corners, and the 7.1 ps margin that release 1.1 asked for on the links at SS is no longer needed. The one known difference above 5 ps is the pessimism at ``hdr_ready`` described under Model SDC.
