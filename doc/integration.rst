Mianus-RANS integration notes
=============================

Mianus-RANS is delivered as a hard block for the chip's top level, in three sign-off levels with
one outline and one pinout: the base (``mianus_rans``), which tapes out first, the format
revision (``mianus_rans_crc``), which adds the CRC-32C, the end-state check and the trailer beat,
and the speed grade (``mianus_rans_fast``), which is the base with core_clk at 100 MHz. All three
are the module ``mianus_rans`` with the same ports. ``make handoff``, ``make crc-handoff`` and
``make fast-handoff`` build each level's views into ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - view
     - file (``LEVEL`` is the level's name)
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - netlist
     - ``LEVEL.v``
   * - timing, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``lib/LEVEL_CORNER.lib``
   * - parasitics, by corner
     - ``spef/LEVEL_CORNER.spef``
   * - constraints, by mode and corner
     - ``sdc/LEVEL_MODE_CORNER.sdc``
   * - spare map
     - ``LEVEL_spares.tsv``

Each SDC stands alone. The port delays, which the project's constraints count from the clock's
mean arrival at the block's registers, are written out as numbers for that corner's clock tree,
and the file sources nothing. The numbers differ by corner because the tree's latency does.

Placement and pins
------------------

All three levels have the same die, 3,892.98 x 971.04 um (4.009:1), with the core 10.12 um inside
it east and west and 10.88 um north and south. The eight SRAM macros stand in one row along the
north side and are placed alike in all three. The block sits between the container parser to the
north and the output writer to the south.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, over the centre column
     - ``parser_clk``, ``parser_rst_n``, ``s_axis_*``, and ``core_clk`` and ``core_rst_n`` in
       the middle of them
     - met2
   * - south, about the middle
     - ``m_axis_*``, ``m_axis_tready`` included
     - met2
   * - west, in the strip under the macros
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - met3

Every pin has the same layer, edge and position in all three levels (``scripts/compare_floorplans.py``
compares the revision's and the grade's final layouts with the base's). Signals inside the block use met1 to met4, so the top level may
cross it on met5 only where no strap or stub runs, and with no signal (section Signal integrity). Each crossing of a met4 and a met5 strap carries
a short met5 stub along the met4 strap (up to 6.4 um beyond the strap), and the abstract gives each
stub's part outside its strap as a met5 obstruction.

Power
-----

The supply nets are ``VDD`` and ``VSS`` at 1.8 V. They join the cells' ``VPWR`` and ``VGND`` and
the SRAMs' ``vccd1`` and ``vssd1``. The block's grid ends in met5 straps that run east to west
over the full width of the block, over the macros' supply rails and at 40 um pitch in the strip.
The chip's rails join them at the east and west ends, 1 um inside the die, where sign-off feeds
them for the static drop (the points are listed under ``[power]`` in each level's sign-off
configuration). The static drop limit of 3% per rail counts 6 mW in each macro (7.2 mW in the
speed grade), and it is the block's own share, since the drops of the block and of the chip's
grid add.

.. list-table::
   :header-rows: 1

   * - level
     - power on the workload
     - of it in the SRAMs
     - static drop, worst rail
   * - base, 83 MHz
     - 64.6 mW
     - 54.2 mW
     - 1.74% (31.4 mV)
   * - revision, 83 MHz
     - 66.3 mW
     - 54.1 mW
     - 1.79% (32.2 mV)
   * - speed grade, 100 MHz
     - 77.3 mW
     - 65.0 mW
     - 2.08% (37.5 mV)

The figures are estimates (whole sign-off runs of the layouts of ``eb2c674``). Of each SRAM
figure, 6 mW a macro (7.2 mW in the speed grade) is the full-load budget that sign-off adds. The
rest is the macros' clock, which is gated to the cycles that select each bank, so a macro draws
its clock energy only when it is accessed (specification, section Power). A chip-level power
analysis should take the macros' activity from the same workload rather than a free-running
clock.

Current at the feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's grid must carry into each strap end the current below, at the ff_100C_1v95 corner
(1.95 V, 100 C) with the workload's activity and each SRAM at its full-load figure and its view's
own power scaled to 1.95 V (specification, section Power grid and current density). Each figure
is the sum of the current magnitudes that leave the strap's last 10 um in the block's own analysis.
Current circulates through the SRAM rails under the strap ends, so the figures add up to about 8%
more than the block draws (39.0 mA in the base, 46.9 mA in the speed grade), and each is an upper
bound. The revision's figures lie within 0.2 mA of the base's.

.. list-table::
   :header-rows: 1

   * - strap (net, y)
     - base, west end
     - base, east end
     - speed grade, west end
     - speed grade, east end
   * - VSS 953.70 um
     - 2.30 mA
     - 2.28 mA
     - 2.75 mA
     - 2.73 mA
   * - VDD 950.30 um
     - 2.29 mA
     - 2.29 mA
     - 2.75 mA
     - 2.74 mA
   * - VSS 941.99 um
     - 4.34 mA
     - 4.50 mA
     - 5.21 mA
     - 5.39 mA
   * - VDD 938.59 um
     - 4.31 mA
     - 4.46 mA
     - 5.17 mA
     - 5.34 mA
   * - VDD 266.75 um
     - 4.30 mA
     - 4.45 mA
     - 5.16 mA
     - 5.33 mA
   * - VSS 263.35 um
     - 4.34 mA
     - 4.49 mA
     - 5.20 mA
     - 5.38 mA
   * - VDD 210.88 um
     - 2.15 mA
     - 2.17 mA
     - 2.58 mA
     - 2.59 mA
   * - VSS 190.88 um
     - 2.29 mA
     - 2.24 mA
     - 2.73 mA
     - 2.67 mA
   * - VDD 50.88 to 170.88 um, each
     - 1.93 to 2.02 mA
     - 1.94 to 2.03 mA
     - 2.30 to 2.42 mA
     - 2.32 to 2.43 mA
   * - VSS 30.88 to 150.88 um, each
     - 1.87 to 2.02 mA
     - 1.88 to 2.02 mA
     - 2.23 to 2.41 mA
     - 2.25 to 2.42 mA

The block's own check holds its grid to the kit's current limits at a junction temperature of
100 C, with the average limits derated from the kit's 90 C by Black's law (Ea = 0.9 eV, n = 2,
a factor of 0.680) and the RMS limits as given. The chip's straps and vias at these joints should
be sized under the same conditions. The worst piece of the block's own grid stands at 68% of its
limit in the base and 82% in the speed grade.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - note
   * - ``core_clk``
     - 12.0 ns, 10.0 ns in the speed grade
     - 40 ns
     - decoder, output stream
   * - ``parser_clk``
     - 13.333 ns
     - 40 ns
     - input stream only, asynchronous to core_clk

The top level balances its own tree against the block's insertion delay. The table gives the
mean arrival of core_clk at the block's registers and macros from its pin, the spread over them
and the slowest edge at a register's clock pin, from ``make clock-report`` on the extracted
layouts of ``622817f`` (typical with nominal RC). In mode shift the SRAMs' clock gates are closed
and the registers' figures are the same. Each macro's clock arrives within the spread and no
later than the registers that take its data, up to 0.17 ns (base), 0.44 ns (revision) and
0.20 ns (speed grade) before the mean arrival at ss.

.. list-table::
   :header-rows: 1

   * - level
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - base
     - 3.492 ns, 0.356 ns, 186 ps
     - 1.913 ns, 0.190 ns, 117 ps
     - 1.265 ns, 0.127 ns, 89 ps
   * - revision
     - 2.936 ns, 0.560 ns, 187 ps
     - 1.616 ns, 0.319 ns, 119 ps
     - 1.075 ns, 0.230 ns, 90 ps
   * - speed grade
     - 3.071 ns, 0.354 ns, 183 ps
     - 1.688 ns, 0.188 ns, 115 ps
     - 1.121 ns, 0.128 ns, 87 ps

Over registers alone the spread at ss is 0.348 ns (base), 0.204 ns (revision) and 0.354 ns
(speed grade). parser_clk passes the input FIFO's entry clock gates and arrives at 1.54 to
1.82 ns at ss, 0.83 to 0.99 ns at tt and 0.55 to 0.66 ns at ff, with under 0.14 ns of spread, in
all three levels.

The two clocks are asynchronous, and the block synchronizes everything that crosses between
them. The top level must not time them as related. Each reset may be asserted at any time and
must stay low for at least three cycles of its own clock with the clock running. The block
releases its resets through its own two-flop synchronizers. ``s_axis_tready`` then rises at the
``parser_clk`` edge that :doc:`interface` (section Resets) gives, 10 to 13 edges after the last
release. The output writer must be reset with core_rst_n, since a core reset clears the
m_axis outputs at once.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay (min, max)
     - output delay (min, max)
   * - ``s_axis_*``
     - func
     - parser_clk
     - 0.0, 5.3 ns
     - 0.0, 5.3 ns
   * - ``m_axis_*``
     - func
     - core_clk
     - 0.0, 5.4 ns
     - 0.0, 5.4 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - func
     - parser_clk
     - 0, 40% of the period (5.333 ns)
     - 0, 40% of the period (5.333 ns)
   * - ``scan_in[1]`` to ``scan_in[7]``, ``scan_out[1]`` to ``scan_out[7]``
     - func
     - core_clk
     - 0, 40% of the period (4.8 ns, 4.0 ns in the speed grade)
     - 0, 40% of the period
   * - ``scan_en``
     - func
     - parser_clk and core_clk
     - 0, 40% of each clock's period
     -
   * - every port
     - shift
     - both
     - 0.0, 16.0 ns
     - 0.0, 16.0 ns

The delays count from the mean clock arrival at the block's registers. Drivers are
``sky130_fd_sc_hd__buf_4``. Loads are 10 fF on the input stream and 20 fF on the output stream
and the scan ports.

Signal integrity
----------------

Sign-off times the block with its coupling grounded. The block's own crosstalk check analyses the
delay and the glitches that coupling can cause inside the block, with timing windows on the
core_clk cycle, delay changes from waveforms on the worst paths and every neighbour's glitch on
each victim's RC network (Mianus-RANS specification, section Signal integrity), and its figures
stand in the README. The timing views and the block's
SPEF carry coupling as sign-off's extraction gives it, grounded below 0.1 fF, and the views'
delays include no crosstalk delta and no window.

The chip's wiring must keep to these rules for the block's figures to hold:

- No signal of the top level runs over the block. Supply straps and other quiet wires on met5 may
  cross it where no strap or stub of the block runs.
- The nets that meet the block's pins are the chip's to check for crosstalk, with the block's port
  nets as the abstract gives them. The block takes its inputs from a sky130_fd_sc_hd__buf_4 or a
  stronger driver, and its own edges and holding resistances at the outputs are those of the
  output buffers in the timing views.
- The check takes the input stream's ports (``s_axis_*``) as switching at any moment against
  core_clk, and every other input at the window that its input delay gives. A chip that drives an
  input outside its SDC window must say so, since the block's figures assume it.
- An output port's receiver is taken at the weakest margin of the device tables, and its load at
  the SDC's ``set_load``.

The check passes the state-changing nets' glitches on the base and the speed grade, and misses
setup, hold and the data nets' glitches at every level (README, section Status): the open items and their figures stand in
``signoff/pending``. Its hold figures, from early changes that read below the cells' netlists,
bound nothing.

Test
----

Scan shift runs both clocks at 25 MHz with ``scan_en`` and ``test_mode`` high. ``scan_en`` is the
register clock gates' test enable, and with ``test_mode`` high the reset pins drive the flops'
resets directly, past the synchronizers. The SRAMs' clock gates close while ``scan_en`` is high,
so no macro is clocked in shift and none is written by a shifted select. In a capture cycle a
macro is clocked when the scanned state selects it, so the pattern generator must take the
macros' outputs as unknown and their contents as lost. A core reset and the next block start
restore them. In mode func both must be low. There are eight chains,
stitched by location after placement. Chain 0 holds the parser_clk flops and chains 1 to 7 the
core_clk flops.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, base and speed grade
     - flops, revision
   * - 0
     - parser_clk
     - 577
     - 577
   * - 1, 3, 5, 7
     - core_clk
     - 489 each
     - 534 each
   * - 2, 4, 6
     - core_clk
     - 488 each
     - 533 each

The revision's trailer
----------------------

The revision ends every block that starts with one trailer beat, ``m_axis_tuser`` at ``2'b11``,
after the block's symbol beats and its status beat. Its data carries code 6 in bits 7:0, a CRC
mask in bits 23:16 and an end-state mask in bits 31:24, one bit a lane. :doc:`interface`
(section Format revision) gives the beat, its order and what each reset does to it. A block packet
of the revision carries ``LANES`` check words after its header, so the container parser must send
the revision's format to the revision.

Spare cells and metal-only changes
----------------------------------

Each level carries about 55 clusters of spare cells and about 360 tap groups of small spares
among its logic (section Spare cells of the specification). Every logic cell has a free cluster
spare of each function within 190 um and a free tap spare of each function within 50 um. The
spare map lists every spare, written by the flow from the final layout:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - ``spare_REGION_GROUP_FUNCTION_K``, where ``GROUP`` is a number for a cluster and
       ``tapN`` for a tap group, the tie cell being ``spare_REGION_GROUP_tie_0``
   * - ``cell``
     - the kit cell
   * - ``function``
     - ``inverter``, ``nand2``, ``nor2``, ``and_or``, ``xor2``, ``mux2``, ``flop``, ``set_flop``,
       ``buffer``, ``delay``, ``diode`` or ``tie``
   * - ``region``
     - ``lane0`` to ``lane3``, ``channel0`` to ``channel3``, ``centre``, ``refill``, ``rebuild``,
       ``packer``
   * - ``x``, ``y``
     - the cell's centre in um, from the die's lower left corner
   * - ``group``
     - ``cluster`` or ``tap``

A spare is free while its output drives nothing. Its inputs are on its group's tie nets
(``spare_REGION_GROUP_low``, and ``_high`` for the flops' reset and set), and the flops' clocks
are tied low until a change uses them.

A change after tape-out is made as a patch of the RTL and run through the metal-only stage on the
released layout of its level, for example::

    make metal-eco ECO_CHANGE=tests/cases/eco/decoder_register.patch
    make metal-eco-signoff ECO_CHANGE=tests/cases/eco/decoder_register.patch

with ``crc-`` or ``fast-`` in front for the revision and the grade, and ``ECO_AFTER=NAME`` for a
second change on the layout of an earlier one. The results go to ``build/metal_eco/LEVEL/NAME/``
(``final.def``, ``final.gds``, ``final.v``, the SPEF of both corners, the patch's mapping and the
reports, among them the held nets that the route had to lay again). The stage:

- synthesizes the changed RTL and finds the patch by simulating both netlists,
- maps the patch onto free spares, with a tap buffer beside any driver that cannot carry the new
  wire within the 0.5 ns transition limit,
- rewires pins only, routes the touched nets with every other wire held, and splices them in,
- repairs antenna, hold and transition misses with spares in up to four rounds,
- writes the GDS, netlist and SPEF and proves the netlist against the changed RTL.

The stage keeps every cell, fill cell, pin and the wiring of every untouched net of the released
layout, so only the metal and via masks change. It stops, naming what it lacks, when a region has
no free spare of a needed function within reach, when a net stays over a limit with no free
buffer near its driver, and on a new register on parser_clk. The tree is not rebuilt: a spare
flop joins an existing leaf net of its clock, and a chip-level timing check must use the stage's
SPEF. The record of the dry runs gives what the test changes left.

Estimates
---------

The SRAM macro has a typical view only. Its delays and checks are scaled to the slow and fast
corners by the cell library's own ratio (see the specification, section Memories), and every
figure that rests on them is an estimate: setup and hold slack on paths to and from the macros,
the clock latency at their pins, the macros' power, and the static drop, which counts 6 mW a
macro (7.2 mW in the speed grade).
