Two rows of unturned macros
===========================

The eight macros stand today in one turned row along the north edge, and the 4:1 outline follows
that row's width, which leaves utilization at 17.2%. We tried the other way round, two rows of
four unturned macros (683.1 um wide, 416.54 um tall) whose port-0 faces look onto one shared
east-west band. The runs went through synthesis, floorplan, power grid, taps, scan, placement,
repair and a trial global route with ideal clocks at the slow corner, on commit ``ead7b44`` with
the two-row floorplan and power grid scripts (``make trial FLOORPLAN=two_rows``).

Arrangement
-----------

The SRAM's port-0 pins (``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``) lie along the south
edge of its LEF between x = 80 and 530 um, and the rest of port 0 (``addr0[8:2]``, ``csb0``,
``web0``, ``clk0``) up the west side, 40 to 185 um from that corner. Port 1, which is tied off,
uses the north edge and the east side. We placed the macros as follows:

.. list-table::
   :header-rows: 1

   * - row
     - banks
     - lanes 0 and 1 (west)
     - lanes 2 and 3 (east)
   * - north
     - slot
     - MY (FN)
     - R0 (N)
   * - south
     - frequency
     - R180 (S)
     - MX (FS)

With these orientations both banks of a lane face the band, and the port-0 corner pins look
towards the centre column. Each side's two lanes are 16 um apart. The gap is blocked for
placement and left to the corner pins and the port-1 side pins. A first try used 20 um, but then
the gap kept 16 um rows, their taps lay under the blockage, and detailed placement stopped
(DPL-0033). The rows are 15 um from the north and south core edges for the port-1 ties, as in
the one-row floorplan. The scan and test pins move up the west edge to the height of the band,
because the band is the only way in from that edge.

Size on paper
-------------

The two rows fix the height, and the 4:1 die then fixes the width:

- core height = 2 x 416.54 + band + 15 + 15 um, in whole rows, with each macro row's south edge
  on a row boundary
- die height = core height + 2 x 10.88 um, die width = 4 x die height

Even without a band the core would be 3,538 x 868 um, with 0.79 mm2 outside the macros, so
about 230,000 um2 of placed cells reach 30% at most. 42.5% would need a 4:1 core of about 3,370
x 843 um, which is lower than the two rows and their tie gaps alone. The specification's die
limit of 3,855,000 um2 holds the band to about 92 um.

The band has to carry the port-0 nets of two lanes (about 150 each) at the mouths of the centre
column. met1 (0.34 um pitch, 10% held back) and met3 (0.68 um) give about 4.1 horizontal tracks
per um, so 300 nets would fill 73 um outright, and some of them end on cells inside the band. We
expected a band of 60 to 75 um, which gives a die of about 3,800 x 950 um and about 20%.

Results
-------

We ran the band from 20 to 90 um, each once, and the one-row floorplan for comparison. A repeat
at 60 um gave the same figures. Utilization is that of the floorplan check on the placed DEF
(cells and taps over core less macros). Overflow is that of the trial route's overflow report.

.. list-table::
   :header-rows: 1

   * - floorplan
     - band built (um)
     - die (um)
     - die area (um2)
     - utilization
     - overflow (met1, met2, met3, met4)
     - WNS placed, trial route (ns)
   * - one row, 100 um channels
     - none
     - 3,892.98 x 971.04
     - 3,780,239
     - 17.3%
     - 0
     - +0.87, +0.48
   * - two rows, band 20
     - 21.38
     - 3,634.00 x 908.48
     - 3,301,416
     - not placed
     - pin placement failed (PPL-0111)
     -
   * - two rows, band 30
     - 32.26
     - 3,677.70 x 919.36
     - 3,381,130
     - 23.2%
     - 6,617 (4,133, 333, 2,064, 87)
     - +0.84, -0.37
   * - two rows, band 40
     - 40.42
     - 3,710.36 x 927.52
     - 3,441,433
     - 22.0%
     - 4,400 (3,065, 173, 1,151, 11)
     - +0.88, -0.20
   * - two rows, band 50
     - 51.30
     - 3,754.06 x 938.40
     - 3,522,810
     - 20.6%
     - 136 (103, 33, 0, 0)
     - +1.14, -1.00
   * - **two rows, band 60**
     - 62.18
     - 3,797.30 x 949.28
     - 3,604,701
     - **19.3%**
     - 2 (2, 0, 0, 0)
     - +1.01, +0.50
   * - two rows, band 80
     - 81.22
     - 3,873.66 x 968.32
     - 3,750,942
     - 17.5%
     - 0
     - +1.06, +0.36
   * - two rows, band 90
     - 92.10
     - 3,916.90 x 979.20
     - 3,835,428
     - 16.6%
     - 0
     - +1.05, +0.54

Every two-row die is 4.000:1. At 60 um the core is 3,777.06 x 927.52 um and the centre column
1,012.66 um wide. Placement left 216,852 um2 of cells and 20,473 um2 of taps:

::

    floorplan: cells 206942 um2, macros 2276308 um2, core 3777.06 x 927.52 um set by the two macro rows,
    die 3797.30 x 949.28 um (4.000:1, 3604701 um2), band 62.18 um, centre column 1012.66 um, utilization about 19.7%

    layer    capacity      usage   over cells   overflow
    met1      1515240    1220019            2          2
    met2      1119960     871419            0          0
    met3       757726     553278            0          0
    met4       560152     394498            0          0

The two overflowed cells lie in the band at x = 1,210 um, in lane 1's stretch (horizontal,
capacity 19 and 21, usage one more). The power grid's connectivity check found every shape of
VDD and VSS connected, and each macro's met4 rails take 20 VDD and 22 VSS vias from the met5
straps that cross them.

What limits it
--------------

- **Outline.** The height is two macros, the band and two tie gaps, and the 4:1 ratio turns it
  into a die at least 3.5 mm wide. The macros take 2.76 mm of that width, and all the logic ends
  up in the centre column at about a quarter of its area. The best band that routes gives 19.3%
  against 17.2% today, and no band reaches 42.5%.
- **Overflow.** The placer puts every lane's logic in the centre column, so the band along lanes 1
  and 2 carries both lanes of a side. Those stretches run at about 85% of met1 and 74% of met3 at
  60 um. At 50 um they overflowed on met1, and met2 overflowed in the gap between lanes 0 and 1,
  where lane 0's corner pins leave. At 40 um and below the router also routed off the tracks
  (GRT-9013), which inflated the met4 capacity of those runs.
- **Bus length.** Half-perimeter lengths of the port-0 nets, measured on the placed DEF, total
  140 mm at 60 um against 146 mm in one row. The longest nets of lanes 0 and 3 run about 1.1 mm,
  and one of lane 2 runs 1.4 mm. The worst path at
  the trial route is the half-cycle path from the slot bank's read data to the frequency bank's
  address (lane 1, +0.50 ns). At 50 um the same path of lane 0 detoured round the congestion and
  missed by 1.00 ns.
- **Pins.** The scan and test pins can only reach the logic through the band, so their span on
  the west edge is the band's height. A 21 um band left too few slots for the 18 pins. The input
  and output pins stay over the centre column.

Two rows do not bring utilization near the requirement. They gain two points at the cost of a
band that is only just wide enough, and the one-row floorplan stays. The two-row floorplan and
power grid scripts of these runs were not kept in the flow.

Not checked
-----------

- clock tree, hold, detailed routing, antennas and IR drop
- the project's floorplan check, whose macro checks describe the one-row arrangement. It misses
  their orientation, the single row, the channels and the back-to-back gaps, and passes the
  pins, keep-outs, layers, aspect ratio and scan chains.
