View check: the hand-off views in a top
=======================================

We placed the views of run H (``make views``) in a small top as the pipeline owner would, and timed the two links at SS and FF twice: once with the block's Liberty models of the corner, once flat with the block's final netlist and its SPEF of the corner. ``make view-check`` rebuilds the top from the views in ``$(VIEWS)`` in ``build/viewtop`` and compares every port of the two links. On run H's views it failed: 961 of 1,092 port checks differed by more than 5 ps. The causes lay in the model, not in the top, and are listed below with the runs that show them.

We then changed the views flow at those causes. On run J's database, views rewritten by the changed views flow, the check passes at FF and still fails at SS, where 162 of the 1,092 port checks differ by more than 5 ps, by 7.1 ps at most. What remains comes from the clock pin's capacitance, which a Liberty pin can only hold as one lumped value.

The top
-------

``scripts/view_top/view_top.sv`` holds one register stage on each link around ``u_disp``. The layout (``scripts/view_top/layout.tcl``) is a plain OpenROAD script. The abstract is placed at x = 244.08 um, y = 2.16 um in a 918.0 x 127.44 um die, on a multiple of 2.16 um so that the block's M4 and M5 pins stay on the top's tracks and rows.

.. list-table::
   :header-rows: 1

   * - Port
     - Register
     - Reach (um)
     - Repeaters (BUFx4)
   * - ``hdr_valid``, ``hdr_data[255:0]``
     - DFFHQx4 west of the block, launching
     - 152
     - 3 a port
   * - ``hdr_ready``
     - DFFHQx4 west, capturing
     - 236
     - 5
   * - ``rep_valid``, ``rep_data[127:0]``
     - DFFHQx4 east, capturing
     - 278
     - 6 a port
   * - ``rep_ready``
     - DFFHQx4 east, launching
     - 205
     - 5

Each register stands level with its pin. The last repeater sits 2 um from the block's pin, so the block sees the small load and the strong driver that its own constraints assume, and the others split the rest of the wire into segments of at most 50 um. The register port and scan are tied off: ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``scan_en`` and ``scan_in`` are held low by 53 TIELO cells beside their pins, and ``reg_ack``, ``reg_rdata`` and ``scan_out`` are left open. ``rst_n``, ``mgmt_clk`` and ``mgmt_rst_n`` come from top ports without registers.

The clock tree is built by hand. A root at the ``clk`` port above the block's pin feeds one branch to the pin and a trunk of BUFx12f along the north channel to each side, which ends at a column driver feeding a BUFx8 leaf for every 24 registers. In a first trial on a similar strip the stock tree builder hung its leaves on 250 um wires and delayed the block's branch by nine buffers instead of the registers'.

The registers are clocked with the block's mean register, the reference pin of the hand-off constraints (``u_rpf_check.carry_valid[1]$_SDFF_PP0_/CLK``). In the block's own netlist at SS, with the 30 ps of clock slew that our tree delivers, its clock arrives 357.0 ps after the block's pin (late, with the 5% derate). Three delay buffers on the west trunk and five on the block's branch, timed on the global route, left the registers' mean 0.8 ps after the block's and the west side 9.1 ps after the east. In the flat view the header data registers' mean lies 5.3 ps after the reference register and the replication data registers' 3.8 ps before it.

The top is routed globally only, and its SPEF comes from the global route. Detailed routing of the first trial took 13 minutes on three threads and ended with 13 violations. Both views read the same top SPEF, so the comparison does not depend on it. The top's constraints (``scripts/view_top/view_top.sdc``) repeat the block's clocks, uncertainty (27 ps setup, 8 ps hold) and derates (5% on cells and nets, 10% on the fakerams). Each exception carries its reason.

Reaches
-------

The specification (Timing budgets) leaves 355 ps outside the west edge for the header link and 445 ps outside the east edge for the replication link. The flat view measures that time as the block's constraints count it: from the mean register's clock arrival to the first cell inside for an input, and from the last cell inside to the top's required time, referred to the same mean, for an output. At SS the register's clock to output is 124 ps, a segment of up to 50 um costs 72 to 80 ps with its BUFx4 and the port repeater 54 to 68 ps. An input carries the register's 124 ps on top of its wire, so it needs a shorter reach than an output with the same budget. We ran the top with every reach equal, then set each port class on its own:

.. code-block:: text

   reach (um)        hdr in     hdr_ready   rep out     rep_ready   (SS, flat, ps, worst port)
   150               346        220         235         355
   200               427        298         312         429
   250               517        353         385         518
   300               585        464         473         580
   152/236/278/205   355        354         453         450

In the final top ``hdr_valid`` takes 349.1 ps, the header data bits 325.1 to 355.0 ps, ``hdr_ready`` 354.0 ps, ``rep_valid`` 441.2 ps, the replication data bits 406.7 to 453.4 ps and ``rep_ready`` 450.2 ps. The spread within a bus comes from the leaves' skew and from rise against fall.

Results on run H's views
------------------------

Slack is in ps. The difference is flat minus model, so a negative one means that the model is optimistic. "diff" compares the worst ports of the two views, "largest" is the largest difference at any one port. The header link has 143 timed ports (``hdr_valid``, ``hdr_ready`` and the 141 header bits that the block reads). The other 115 bits have no path in either view.

.. code-block:: text

   corner link         check ports    model     flat    diff  largest
   SS     header       setup   143     29.0      0.0   -29.0    -29.0
   SS     header       hold    143    375.0    346.1   -28.8    -83.3
   SS     replication  setup   130     13.9      7.7    -6.2     -7.7
   SS     replication  hold    130    389.4    371.4   -18.0   -111.4
   FF     header       setup   143    365.5    344.8   -20.8    -20.8
   FF     header       hold    143    170.6    150.9   -19.7    -29.2
   FF     replication  setup   130    410.7    404.2    -6.6     -6.6
   FF     replication  hold    130    166.6    156.1   -10.5    -53.7
   VIEW CHECK: FAIL 961 failures in 1092 port checks at a limit of 5 ps

Every difference has the model optimistic. By port class at SS: header inputs -4.0 to -29.0 ps in setup and -28.8 to -39.6 in hold, ``hdr_ready`` setup -6.7 and hold -83.3, ``rep_data`` setup -5.3 to -7.7 and hold -14.4 to -19.1, ``rep_valid`` setup -6.2 and hold -111.4, ``rep_ready`` setup -5.4 and hold -44.4. At FF the differences are about half as large.

The worst flat setup slack is ``hdr_valid``'s 0.0 ps at SS, with its outside path at 349.1 ps against the budget of 355.

Causes
------

We split the differences with runs of our own. ``write_timing_model`` run in ``sta`` on the block's netlist, SPEF and hand-off SDC, one corner a session, gives SS and FF models whose every timing value equals the delivered ones, so the views flow was reproduced exactly and variants of it could be written. Then:

- *No block derates.* In the flat view every cell and net inside ``u_disp`` gets a derate of 1.0, and in the model view the model instance does.
- *Matched model.* A model written without any ``set_driving_cell`` and with the input slews that our top delivers, 29 ps on the clock ports and 20 ps on the data ports at SS (15 and 10 ps at FF).
- *Both* of these.

.. list-table:: Flat minus model at SS (ps)
   :header-rows: 1

   * - Ports
     - Delivered views
     - No block derates
     - Matched model
     - Both
   * - header inputs, setup
     - -4.0 to -29.0
     - +4.7 to +17.9
     - -25.2 to -38.8
     - -4.4 to -6.9
   * - header inputs, hold
     - -28.8 to -39.6
     - -6.1 to -16.4
     - -18.9 to -26.7
     - +2.3 to +4.4
   * - ``hdr_ready``, setup
     - -6.7
     - -6.7
     - +4.2
     - +3.7
   * - ``rep_ready``, setup / hold
     - -5.4 / -44.4
     - +20.0 / -24.2
     - -32.7 / -14.6
     - -7.3 / +5.6
   * - replication outputs, setup
     - -5.3 to -7.7
     - -5.4 to -7.7
     - +3.2 to +5.6
     - +2.6 to +5.0
   * - ``rep_data``, hold
     - -14.4 to -19.1
     - -15.5 to -20.4
     - -24.3 to -29.0
     - -25.8 to -30.8
   * - ``hdr_ready`` / ``rep_valid``, hold
     - -83.3 / -111.4
     - -88.0 / -117.0
     - -93.2 / -121.3
     - -98.4 / -127.3

With both corrections every setup check and every input's hold lies within 7.3 ps at SS and 2.7 ps at FF. What remains at SS is of the size that the spread of our top's data slews (13 to 29 ps against the 20 ps of the matched model) explains. Neither correction touches the outputs' hold. Four causes account for the differences:

1. **Clock-to-output arcs from the latest path only.** ``write_timing_model`` writes one arc for each output, from the latest arrival, and the top's hold check uses the same arc, derated early. The shortest path to ``rep_valid`` is the port's reset gate, which leaves the block about 97 ps sooner than the arc says:

   .. code-block:: text

      model view, SS, hold
        3.0  200.7 ^ u_disp/clk (mvpn_disp)
      584.4  785.1 ^ u_disp/rep_valid (mvpn_disp)
      flat view, SS, hold
       24.7  193.8 ^ clock_block/Y (BUFx12f_ASAP7_75t_R)
       76.5  579.1 ^ u_disp/u_rep_port_rst.rst_n_out$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
       17.4  596.4 v u_disp/_23008_/Y (NOR2x1_ASAP7_75t_L)
       49.7  684.4 v u_disp/output616/Y (BUFx2_ASAP7_75t_L)

   ``hdr_ready`` is the same the other way round: its arc (630 ps at SS) comes from the reset gate, and its shortest path is the functional ``u_hdr_ingress.ready`` register. On ``rep_data``, whose every path runs through one register, the latest and earliest arrivals at the pin still differ by 14 to 19 ps at SS (26 to 31 ps once causes 2 to 4 are corrected), from rise against fall at the register and from the early and late slews along the block's clock path.
2. **No derates in the setup and hold arcs.** ``write_timing_model`` sets the SDC's derating factors aside while it builds the arcs (OpenSTA's model writer swaps them out and back), so a setup or hold arc holds the nominal data and clock paths inside the block. The flat view derates both, 5% each way. Port by port, from the matched model to both, that costs the header inputs 20.5 to 34.0 ps of setup and 21.9 to 29.3 ps of hold at SS, and 12 to 23 ps at FF. The clock-to-output arcs are derated at the top like any cell, so the outputs' setup loses little.
3. **Data ports' driving cell in the input arcs.** Run H's hand-off SDC dropped the driving cell on the clock ports only. The 313 on the other inputs (BUFx2, zero input slew) stayed, and their delay into the port was counted into every setup and hold arc. Written without them, the SS model's ``hdr_valid`` setup arc is 7.3 ps smaller and its hold arc 6.4 ps larger, and ``rep_ready``'s 25.7 and 25.1 ps.
4. **Ideal clock edge.** The model is written with no slew at ``clk``. Our tree delivers 29 ps at SS, which makes the block's first clock buffers about 10 ps slower: written with that slew, every link arc of the SS model moves by 10.4 to 10.5 ps (setup arcs smaller, hold and clock-to-output larger). A scalar arc can't follow the slew that a top delivers.

The data slew at the pins counts as well: written with 55 ps on the data ports (an earlier trial top's slew) against none, the input arcs moved by 12 to 19 ps. Causes 2 to 4 add for some ports and cancel for others, which is why removing one alone can widen a difference.

Traps from the closing guide
----------------------------

- Clock port driving cell: none of run H's hand-off ``set_driving_cell`` lines named ``clk`` or ``mgmt_clk``. Writing the SS model with BUFx2 on the clock ports moves every link arc by 75.8 ps (71.2 ps for setup), so the views flow's fix was in place and mattered. The hand-off SDC now has no driving cell at all.
- Corner mix-up: the SS and FF models written in single-corner ``sta`` sessions equal the delivered ones. The FF model's clock-to-output for ``rep_data[0]`` is 254.7 ps against 451.2 ps at SS.
- Latency: the model carries no source latency and the top adds none. The views give no figure for the mean arrival from which the port budgets count. The model's clock tree path arcs span 173.1 to 380.4 ps at SS. Their midpoint (276.8 ps) lies 52 ps before the reference register's arrival in the block alone with an ideal clock edge (329 ps, or 345.8 ps late with the derate), so a top balanced to the model alone would clock its registers 50 to 70 ps early. We took the mean from the block's netlist instead (``scripts/view_top/block_latency.tcl``).

Changes to the views flow
-------------------------

The views flow now removes all four causes. The abstract session and each model session changed as follows:

- *Driving cells* (cause 3). The hand-off SDC has no ``set_driving_cell`` at all. The abstract session drops the 315 lines that the layout resolves, one for each input, and stops when an input has none.
- *Pin slews* (cause 4). Each model session sets the slews of the table below on both clock pins and on every data input before it writes the model. The arcs stay scalar, so the models hold for a top that delivers about these slews.
- *Derated setup and hold* (cause 2). ``write_timing_model`` still writes the model first. The session then takes every setup and hold value again from the derated block. Each data input is launched at the ideal edge of the capture clock with no uncertainty, so the setup margin is the period less the worst setup slack and the hold margin is minus the worst hold slack. Without derates this search gives the written arcs to within 0.001 ps (SS, ``hdr_valid``, ``hdr_data[77]``, ``rep_ready`` and ``scan_in[0]``, a scratch session). With them the header inputs' arcs grow by 21.5 to 33.0 ps at SS and 12.8 to 22.0 ps at FF. ``rst_n`` and ``mgmt_rst_n`` start exceptions of the block's constraints and keep the written arcs.
- *Early model* (cause 1). A second model of each corner, ``mvpn_disp_ss_early.lib`` and so on, moves every clock-to-output table by the earliest arrival at the port's driver less the latest, both without derates. The late model keeps the written tables, and both carry the same setup and hold arcs. A top reads the late model for maximum delays and the early one for minimum delays (``read_liberty -max`` and ``-min``), as ``scripts/view_top/timing.tcl`` now does.

.. list-table:: Slews set at the pins when the models are written, and those of our top's model view on run J's delivered views (ps, rise and fall)
   :header-rows: 1

   * - Corner
     - Clock pins
     - Data inputs
     - Top, ``clk``
     - Top, link inputs
   * - SS
     - 29
     - 20
     - 25.5 to 29.6
     - 13.5 to 29.2
   * - TT
     - 21
     - 13
     - 19.1 to 21.2
     - 8.9 to 19.1
   * - FF
     - 16
     - 10
     - 16.1 to 17.2
     - 6.6 to 14.0

The data figures are those of ``hdr_valid``, and the clock figures lie within the top's range at the pin. The early tables lie below the late ones by 149.3 to 149.6 ps for ``hdr_ready``, 88.3 to 89.1 ps for ``rep_valid`` and 19.7 to 24.1 ps for ``rep_data`` at SS, and by 69.5 to 70.8, 49.8 to 50.3 and 11.5 to 13.6 ps at FF. At SS and FF the late models' clock-to-output tables equal those of a fresh ``write_timing_model`` with the same slews in every value.

Results on run J's database, views rewritten by the changed views flow
-----------------------------------------------------------------------

``make views`` on a copy of run J's final database took 3 min 37 s with three threads, and ``make view-check`` on its views 1 min 41 s. The top came out as before (``clock balance: 8 delay buffers, registers 1.3 ps after the block's mean, west 9.1 ps after east``).

.. code-block:: text

   corner link         check ports    model     flat    diff  largest
   SS     header       setup   143     56.9     51.6    -5.3     +6.1
   SS     header       hold    143    344.4    347.8    +3.4     -6.2
   SS     replication  setup   130     23.0     27.7    +4.7     -7.1
   SS     replication  hold    130    383.0    377.3    -5.7     -6.3
   FF     header       setup   143    381.1    379.2    -1.9     -1.9
   FF     header       hold    143    153.1    154.0    +0.9     -2.2
   FF     replication  setup   130    414.0    411.7    -2.2     -2.2
   FF     replication  hold    130    161.9    159.7    -2.1     -2.5
   VIEW CHECK: FAIL 162 failures in 1092 port checks at a limit of 5 ps

The table below sets these against run J's delivered views, checked again on the same top by the former check, which reads one model a corner. The former flow wrote them again from the copy of the database, with the same models. The figures are flat minus model in ps, as a range over the ports of a class.

.. list-table:: Flat minus model, run J's delivered views against the rewritten ones
   :header-rows: 1

   * - Ports
     - SS delivered
     - SS rewritten
     - FF delivered
     - FF rewritten
   * - header inputs, setup
     - -7.8 to -21.1
     - -3.9 to -5.6
     - -7.5 to -13.1
     - -1.2 to -1.9
   * - header inputs, hold
     - -28.7 to -37.9
     - +3.2 to +4.7
     - -15.7 to -20.2
     - +0.8 to +1.4
   * - ``hdr_valid``, setup / hold
     - -21.9 / -35.8
     - -5.3 / +4.1
     - -17.0 / -20.2
     - -1.9 / +1.3
   * - ``hdr_ready``, setup / hold
     - -4.8 / -138.5
     - +6.1 / -6.2
     - -2.1 / -64.7
     - +1.8 / -2.2
   * - ``rep_ready``, setup / hold
     - -3.2 / -44.7
     - -7.1 / +6.1
     - -6.8 / -21.6
     - -2.2 / +1.9
   * - ``rep_data``, setup
     - -5.0 to -7.6
     - +3.3 to +5.9
     - -1.7 to -4.0
     - -0.1 to +2.2
   * - ``rep_data``, hold
     - -13.3 to -18.4
     - -4.1 to -6.3
     - -8.1 to -11.2
     - -0.5 to -2.5
   * - ``rep_valid``, setup / hold
     - -6.2 / -80.0
     - +4.7 / -5.3
     - -2.3 / -45.8
     - +1.6 / -1.9
   * - Port checks over 5 ps
     - 542
     - 162
     - 416
     - 0

Every failure is at SS. They are 107 ``rep_data`` hold checks, 42 ``rep_data`` setup checks, 7 header data setup checks, both checks of ``hdr_ready`` and of ``rep_ready``, ``hdr_valid``'s setup and ``rep_valid``'s hold. The differences follow one pattern. The inputs' setup and the outputs' hold are optimistic in the model, the inputs' hold and the outputs' setup pessimistic, each by 3 to 7 ps, as if the block's registers were clocked about 5 ps later in the model view than flat. Both views share the top's clock tree down to the branch buffer above the block's clock pin. From there, at SS:

.. code-block:: text

   rising clock, latest arrival (ps)                     model view   flat
   clock_block/Y (BUFx12f, top)                              223.87   219.73
   u_disp/clk (model pin)                                    227.10
   u_disp/clkbuf_regs_0_clk/A                                         233.77
   u_disp/u_rep_egress.rep_data[0]$_DFFE_PP_/CLK             572.20   567.19

The model view's register figure adds 345.10 ps, the register's clock arrival in the block alone with 29 ps at the pin, derated. The branch buffer accounts for 4.1 of the 5.0 ps. In the model view it drives the clock pin's 14.69 fF as one capacitance at the end of the top's wire. Flat it drives the same capacitance spread along the block's wire from the pin to its first clock buffer, whose resistance shields part of it from the driver. A Liberty pin has a single capacitance, so the models can't carry this.

A scratch copy of the rewritten models with the clock pin's capacitance set to 8 fF passed at both corners, the largest difference 2.5 ps at SS and 3.0 ps at FF. We did not adopt it, because the value was found by trial on this top and depends on the top's driver. The error would shrink with the wire between the block's clock pin and its first clock buffer, which the views flow can't change.

We also timed the top at TT by hand with the same scripts (not part of the check): all 546 TT port checks lie within 5 ps, the largest difference -4.2 ps (``rep_ready`` setup).

What the views still miss
-------------------------

- The clock pin's capacitance is lumped (above), which leaves the SS clock about 5 ps late in a model view.
- The arcs are scalars written for our top's slews. A top with other slews moves them. At SS the link arcs moved by 10.4 to 10.5 ps between an ideal clock edge and 29 ps.
- ``hdr_ready``'s clock-to-output arc is its reset gate path, which the block's constraints bound by ``set_max_delay -ignore_clock_latency 862`` and not by a clock check. The model can't carry that exception, so a top times ``hdr_ready``'s setup against the gate: 110.5 ps of slack at SS in the flat view of run H, against 170.8 ps for the functional register. Both views agree here, so the check does not flag it.
- The resets keep the writer's setup arcs, which credit a reset with the block's clock latency while its exception leaves the latency out. The top does not time them.

The check
---------

``make view-check`` (``scripts/view_check.mk``) checks that the tools and the nine views exist, synthesizes the top, measures the block's mean clock arrival, lays the top out, runs the four timing sessions in ``sta`` (model and flat, SS and FF, one corner a session, three threads), and compares them with ``scripts/view_top/compare.py``. Each session writes one line for each link port (setup and hold slack of the worst path through the top's own cell on the port's net, and in the flat view the outside time) and ends with ``end``. The comparison fails when a port's setup or hold differs by more than 5 ps, when a port is timed in one view only, when a link has no timed port, or when a report is missing, cut short or has a line that it does not parse. A step that stops, crashes or runs past 900 s fails the target. The model view reads the late model of its corner with ``read_liberty -max`` and the early one with ``-min``.

Four runs of the first scripts took 2 min 7 s to 2 min 37 s each, the last on run H's views 2 min 37 s, while other work kept the machine's load near its 15 cores. On run J's rewritten views the check took 1 min 41 s.

.. list-table:: Seen to fail
   :header-rows: 1

   * - Bad input
     - What it printed
   * - the SS model given as the FF model (``VIEWS`` pointing at a copy of the views)
     - FF differences up to -319.0 ps (``rep_valid`` hold) and +311.4 ps (``rep_valid`` setup), ``VIEW CHECK: FAIL 1073 failures in 1092 port checks at a limit of 5 ps``
   * - views without ``mvpn_disp_ff.spef``
     - ``VIEW CHECK: FAIL no build/viewtop/missing/mvpn_disp_ff.spef`` before any tool ran
   * - a flat report cut short
     - ``report does not end, the timing run stopped early``
   * - a report line with a field missing
     - ``unparsed line: port hdr_data[3] 12.5``
   * - every slack set to none
     - ``no port timed in both views`` for every link
   * - rewritten views without ``mvpn_disp_ss_early.lib``
     - ``VIEW CHECK: FAIL no .../mvpn_disp_ss_early.lib`` before any tool ran
   * - the late models given as the early ones
     - SS differences up to -148.3 ps (``hdr_ready`` hold) and -89.9 ps (``rep_valid`` hold), FF up to -68.2 ps, ``VIEW CHECK: FAIL 313 failures in 1092 port checks at a limit of 5 ps``
   * - the FF model session (``views_model.tcl``) with a hand-off SDC in which every data input starts an exception
     - ``Models of FF: 0 setup and hold values derated, 342 clock-to-output tables moved early.``, then ``[ERROR FLW-0931] The FF models were not rewritten.``, and the target stopped
   * - the abstract session (``views_abstract.tcl``) run beside a copy of the functional SDC that drives ``hdr_valid`` alone
     - ``[ERROR FLW-0930] Found a driving cell on 1 of 315 inputs.``, and the target stopped

The bad views were made beside the real ones, the first five rows from run H's and the next two from run J's rewritten views. The last two ran the flow's own scripts on run J's database with the bad file in a scratch folder. Reports that agree (a flat report given as both views) pass with ``VIEW CHECK: PASS 1092 port checks within 5 ps``. The check has not passed on any real views.

OpenSTA traps met on the way:

- The pin property ``slack_min`` read 95 ps off the worst hold path through a pin in the flat view, so the slacks come from ``find_timing_paths``.
- Asking for a pin's arrival before the first timing update crashes ``sta``.
- Each ``find_timing_paths`` frees the paths of the one before, so a path's figures are read at once.
- ``write_timing_model`` after a timing update keeps the delays of the port loads that it sets aside. Written after one ``report_worst_slack``, ``rep_data[0]``'s clock-to-output at SS came out 28.0 ps longer (483.2 against 455.2 ps at the smallest load), the delay of the hand-off SDC's 10 fF load. The views flow writes the model before any update.
- ``set_input_delay`` right after ``unset_input_delay``, with no timing update between them, crashes ``sta``. So does a change of the derates after path searches in a session that has written a model, so the model session measures the early arrivals before its searches.

Not run
-------

- The TT models are not timed by the check. The TT pair above was run by hand once.
- The top was not routed in detail or extracted in the check, and has no power grid, DRC, LVS or sign-off run. Its hold was not repaired, and the links' hold slack is at least 150 ps at FF in the flat view.
- The cause runs on run H (models written in ``sta``, derates removed) were scratch runs outside the check and are not kept. Their figures are in the table above. The search that reproduces the written arcs without derates, the fresh models compared with the late ones, the arrivals along the clock and the 8 fF clock pin were scratch runs on run J's database and views.
- The changed views flow ran on a copy of run J's final database only, not in a fresh clone. The views delivered with release 1.0 were written by the former flow and still fail as below.

Run I and run J
---------------

``make view-check`` on the views of run I and of run J (release 1.0), built by ``make`` after ``make signoff`` in each fresh clone, fails in the same way: 958 of 1,092 port checks differ by more than 5 ps, the model optimistic in each. Those views were written by the flow of run H, so the causes above stand for them. Run J's views checked again in the session of the rewritten views gave the same 958 failures, with the former check. The check as it now stands stops on those views before any tool runs, because they have no early models.

Run L (release 1.1)
-------------------

``make view-check`` on run L's views, written by ``make`` after ``make signoff`` in its clone with the changed views flow, fails at SS as on run J's rewritten views: 163 of 1,092 port checks differ by more than 5 ps, every one at SS and none by more than 7.1 ps. The top came out with 8 delay buffers, its registers 1.1 ps after the block's mean.

.. code-block:: text

   corner link         check ports    model     flat    diff  largest
   SS     header       setup   143     49.8     44.5    -5.3     +6.1
   SS     header       hold    143    345.4    348.8    +3.4     -6.2
   SS     replication  setup   130     23.0     27.8    +4.8     -7.1
   SS     replication  hold    130    382.7    377.0    -5.7     -6.3
   FF     header       setup   143    372.7    370.8    -1.9     -1.9
   FF     header       hold    143    152.8    153.7    +0.9     -2.2
   FF     replication  setup   130    413.0    410.8    -2.2     -2.2
   FF     replication  hold    130    161.7    159.5    -2.1     -2.5
   VIEW CHECK: FAIL 163 failures in 1092 port checks at a limit of 5 ps

The cause is the lumped clock pin described above. Run M's views were not checked.

Release 1.2 (runs N and O)
--------------------------

The tree stage of runs N and O puts one BUFx24 against each clock pin, so ``clk`` drives one input over 3.05 um (2.41 fF at SS, was 14.69 fF along 107 um). On run N's views, still written for 29 ps of clock slew at SS and 16 ps at FF, the check failed more widely than before, 545 of 1,092 port checks by up to 8.5 ps at SS. The top now drives one buffer input, and its clock reached the pin at 11.6 ps at SS and 6.7 ps at FF (STA of the check's flat view), so the SS model's block clock came out about 7 ps late. With the views written for 12 ps at SS, 9 ps at TT and 7 ps at FF, the check passes on run N's views and on run O's, the views of release 1.2:

.. list-table:: Largest difference of any port check, model against flat (ps)
   :header-rows: 1

   * - Views
     - SS
     - FF
     - Result
   * - Run L (release 1.1), two roots at the clock pin, 29 / 16 ps
     - 7.1
     - 2.5
     - FAIL, 163 of 1,092
   * - Run N, one buffer at the pin, 29 / 16 ps
     - 8.5
     - 3.7
     - FAIL, 545 of 1,092
   * - Run O (release 1.2), one buffer at the pin, 12 / 7 ps
     - 2.3
     - 1.6
     - PASS

.. code-block:: text

   corner link         check ports    model     flat    diff  largest
   SS     header       setup   143     46.5     45.7    -0.9     +1.5
   SS     header       hold    143    346.4    345.1    -1.3     -1.8
   SS     replication  setup   130     30.9     30.9    +0.1     -2.3
   SS     replication  hold    130    376.0    374.7    -1.3     -1.9
   FF     header       setup   143    372.9    372.3    -0.5     -0.5
   FF     header       hold    143    152.4    151.8    -0.6     -0.8
   FF     replication  setup   130    411.8    410.9    -0.8     -1.6
   FF     replication  hold    130    159.1    158.4    -0.7     -1.1
   VIEW CHECK: PASS 1092 port checks within 5 ps

The budget check at the end of ``make view-check`` times the Liberty models alone with the model SDC of their corner against the flat block with the hand-off SDC. On run O's views it passes, 1,468 port checks within 4.4 ps, and the gated outputs read lower in the model, as they must (``hdr_ready`` setup 13.9 ps lower at SS and 7.5 ps at FF).

The models hold for the pin slews that they are written for. A top whose clock reaches the block's pins much slower than 12 ps at SS moves the model's clock arcs, by about 0.36 ps for each ps of slew at SS on run L's views (10.4 ps from 0 to 29 ps). The TT models are not checked.
