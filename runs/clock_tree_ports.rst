Clock tree: port registers and the mean arrival
===============================================

Sign-off holds every register on a port path to within 5% of the period (44 ps) of the mean clock arrival over all of the clock's registers, at every corner. Port budgets count from that mean. Three tree runs on the frozen netlist (``bd10803``) decided the tree stage; the figures are the project's ``make check-clocks`` on each run's ``4_cts.odb`` (estimated parasitics) and the stage's own ``PORT CLOCKS`` lines.

Run B: the tree stage of ``2c8fa40``
------------------------------------

Setup WNS -6.9 ps against the repair's 10 ps margin, hold +5.0 ps after 2,592 hold buffers. The port registers were far apart (SS, ps):

.. code-block:: text

   port path     clock     registers      min     mean      max     skew
   hdr in        clk             171    601.5    673.5    685.7     84.2
   rep in        clk             136    417.0    519.1    533.5    116.5
   rep out       clk             130    417.2    524.4    533.5    116.3

The clock path to a header register showed the cause: the builder's last H-tree level drives its leaf buffers directly, and one level-3 buffer at x = 95 um fed fourteen leaf buffers at the west edge (x = 10 um) over 85 um of wire each, 70 fF in all.

.. code-block:: text

    20   70.1   47.9  411.4 ^ clkbuf_3_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_R)
    29   16.3  339.4  750.8 ^ clkbuf_leaf_10_clk_regs/Y (BUFx16f_ASAP7_75t_R)
                 1.8  752.6 ^ u_hdr_ingress.handle[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)

The replication registers' leaves hung on a level-3 buffer 77 um away too, but with seven leaves; the leaf of the skid pointers (x = 297 um) sat 100 ps early. Run C changed only the builder's clustering (size 12, diameter 20 um, ``-balance_levels``) and kept the spread (header registers 511 to 652 ps, replication 442 to 560 ps at SS), so the builder's settings were not the lever.

Run D: repeaters (``0fbc5de``)
------------------------------

``flow/cts_ports.tcl`` puts one repeater at every group of two or more buffers lying over 40 um from their tree buffer and within 30 um of each other (15 repeaters), and delay buffers at the input of a port leaf that comes early (two, at the skid pointers' leaf). Before the macros were hung on the tree every port leaf was within 31 ps of the mean. The macros' tap buffers then load the tree, and after the stage the header registers came 70 ps after the mean of 498.6 ps (SS). Setup -0.7 ps against the 10 ps margin, hold +5.0 ps after 1,819 hold buffers. Global route of this run: setup +22.6 ps (SS), hold +4.9 ps (FF), no overflow.

Run E: leaf offsets after the macros
------------------------------------

The leaf offsets are now set after the macros hang on the tree: a late port leaf under a repeater has the repeater moved one tree level up (kept only if that brings it nearer), and an early one gets delay buffers. The stage's lines:

.. code-block:: text

   PORT CLOCKS clk: 439 port registers on 25 leaves, mean arrival of all registers 466.5 ps at SS
   PORT CLOCKS repeater port_clock_repeater_12 moved from clknet_3_0_0_clk_regs to clknet_2_0_0_clk_regs: leaf clkbuf_leaf_5_clk_regs +4.0 ps, was +34.7 ps
   PORT CLOCKS leaf clkbuf_leaf_69_clk_regs: 11 port registers -53.8 ps from the mean
   PORT CLOCKS leaf clkbuf_leaf_69_clk_regs: 11 port registers -9.6 ps from the mean
   PORT CLOCKS 1 repeaters moved up and 2 delay buffers added

Every port leaf then lay within 10 ps of the mean at SS.

After the stage's timing repair and detailed placement, ``make check-clocks`` and the sign-off command's own ``mean_clock_arrival`` on the stage's database (estimated parasitics) gave:

.. code-block:: text

   port path     clock     registers      min     mean      max     skew    (SS)
   hdr in        clk             171    521.9    532.4    535.8     13.9
   rep in        clk             136    459.3    505.3    515.4     56.1
   mean of all clk registers: 496.5 ps at SS, 299.3 ps at FF

So the port registers lie 37 ps before to 39 ps after the mean at SS, and 39 ps either side at FF, inside the 44 ps that sign-off allows but with little to spare. The repair's 1,645 hold buffers at the tree were fewer than run B's 2,592. Setup after the stage: WNS -0.7 ps against the 10 ps margin. At global route: setup -50.7 ps at SS (one header register, 335 ps input slew behind a long wire), hold -3.3 ps at FF, after 818 more hold buffers; no overflow.
