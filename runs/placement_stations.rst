Station registers and the routing cluster over the OIF walk (run F)
===================================================================

Run E's router violations (774 by the sign-off checker) sat at x 280 to 295 um, y 87 to 96 um, above
OIF bank 0 and at the mouth of the channel between OIF banks 0 and 1. This record finds their cause in
placement and gives the fix that run F (RTL ``bd10803``, flow at this record's commit, eight threads)
was built with.

Cause
-----

Cell area in 5 um bins (per cent of the bin, all standard cells but taps) around the cluster in run E's
``3_place.odb``, read by a scratch script; rows are the bins' lower y edges, columns start at x = 265 um:

.. code-block:: text

         x 265 270 275 280 285 290 295 300
   100:      .   .   .   8  60  46   .   .
    95:     16  18  10  77  95  90  48   .
    90:     43  44  86  97 103  98  96  39
    85:     36  51  43  49  45  62  98  71

Everywhere else the spine above the banks held 20 to 60%. The patch was already there in
``3_3_place_gp.odb``, so neither the timing repair nor the tree made it. Of the cells in x 270 to
305 um, y 75 to 110 um, 35 to 37 came from each of the 24 walk contexts, nearly all of them the
contexts' field registers. The station step (``flow/stations.tcl``) had moved them there:

.. code-block:: text

   STATION handle_length u_oif_walk.g_context*.fields*: 864 of 864 moved into 272.9 to 369.8 um
   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

Two faults together:

- The step moved every station register that global placement had left outside its zone to the zone's
  near edge, 5 um in, spread only by its distance modulo a 10 um band, and lifted those over a bank to
  one height just above it. 864 registers of about 0.3 um2 each landed in a 10 um by 25 um patch; the
  legalizer packed them to about 100%.
- The incremental global placement that was to bring the logic after the held registers did nothing:
  with every cell placed, ``global_placement -incremental`` skips itself (GPL-0156).

Fix
---

- Moved registers now take a lattice in a band along the near edge: a site every three rows and every
  1.25 register widths (about 27% density for the registers alone), with the rows spread over the free
  height (the spine above the banks, or the whole core height where no bank is). The band is at least
  10 um wide and as wide as its registers need; the zone's width is shared between registers coming
  from the two sides by their counts, and a band starts where earlier stations' bands at the same edge
  end, so that stations sharing a zone do not stack on one lattice.
- The placement after the move runs with ``-skip_initial_place`` instead of ``-incremental``, so it
  starts from the current positions and does run, with the station registers held.

Run F's station lines (``3_3_place_gp.log``):

.. code-block:: text

   STATION handle_length u_hdr_ingress.*: 329 of 360 moved into 0.0 to 16.0 um, bands 0.5 um from the west edge and 5.9 um from the east edge
   STATION handle_length u_oif_walk.g_context*.fields*: 864 of 864 moved into 272.9 to 369.8 um, bands 51.5 um from the west edge
   STATION row_write u_oif_walk.write_data*: 86 of 128 moved into 272.9 to 369.8 um, bands 10.0 um from the west edge after 51.6 um of earlier bands

Result in run F's ``3_place.odb``, the same bins as above:

.. code-block:: text

         x 265 270 275 280 285 290 295 300
   105:      .   .   0  27  36  45  47  52
   100:      .   0   1  27  45  53  50  52
    95:     24  21   4  22  42  44  43  48
    90:     39  41  36  39  43  49  49  48
    85:     37  37  16  25  21  26  32  29

The walk's field registers now spread over x 278 to 330 um at 40 to 55%. The fullest 5 um bin of the
whole core holds 58% (x 35 um, y 90 um, in the context pair's spine); run E's held 103%.
