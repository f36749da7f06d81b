Releases
========

Each release is a commit that builds on its own, and ``make signoff`` has run from a clean
checkout of releases up to 1.6 and of release 1.10 (`make signoff from a clean checkout
<make_signoff_clean.rst>`_). The newest release comes first.

Release 1.10
------------

Commit ``2dcef55`` changes no RTL, constraint or layout script, so its layouts are those of
``622817f``, rebuilt byte for byte by ``make signoff`` from a clean checkout of ``182aaa1`` with
SIGNOFF PASS at all three levels, stopped before its dry runs (`make signoff from a clean
checkout <make_signoff_clean.rst>`_). It changes:

- The interface and the specification say that a further core reset keeps the beats still held
  from an earlier one, and the first sentence of Resets puts the port's closing after a core
  reset at the second ``parser_clk`` edge.
- The interface gives the input FIFO's 16 beats as seen at the port, and the backpressure run
  checks them. This catches mutant 21, which release 1.9 read as changing nothing at the ports
  (the FIFO took only 14 beats with it).
- The metal-only patch script hands a failed self-check's patterns to its search, so the
  revision's register change now runs to its end (`Metal-only dry runs
  <metal_eco_dry_runs.rst>`_). It misses setup by 0.362 ns, which is listed.
- CI runs in four groups side by side. ``.ci/run`` passed 46 of 46 on a fresh clone of
  ``d9331e2`` with an empty ``HOME`` in 12 minutes 49 seconds, beside other runs.

Release 1.9
-----------

Commit ``b8e3a65`` mends four defects of the RTL and lays out all three levels again from it in
the same outline, pins and macro placement (`Resets at the input port, a cut block's end and the
revision's end state <input_reset.rst>`_):

- The input port closes at the second ``parser_clk`` edge after a core reset, and the beats that
  it accepts from the fall on are kept and decoded after the release.
- The FIFO's write side decides every write from flops that change only at ``parser_clk`` edges,
  so a write at a reset's assertion is whole or absent (``make check-write-side``).
- A cut block's last beats come out in the documented order.
- The revision flags the end state of a lane that lacked the word for its last symbol.

The bench has runs for each (``cut_order``, ``core_reset_stream``, the revision's ``last_word``
case, a parser that sees ``s_axis_tready`` through its output budget). Documents state the port's
behaviour, the speed grade's release edges, the throughput condition and the scan ports' timing.
The crosstalk check and the utilization stay open at every level. The whole sign-off runs on
the layouts of ``622817f`` gave SIGNOFF PASS at all three levels. CI passed 41 of 41 on a fresh
clone of ``b8e3a65`` with an empty ``HOME`` in 26 minutes 2 seconds, and on ``803a71a`` in 26 minutes
56 seconds beside other runs. No ``make signoff`` from a clean checkout ran.

Release 1.8
-----------

Commit ``639896d`` takes the crosstalk check's figures from waveforms (specification, section
Signal integrity):

- The project's own solver of a net's linear RC network (``scripts/coupled_network.py``) gives
  every neighbour's response with one decomposition of the network, and agrees with ngspice on
  the same circuits within 0.02% of the peak and 0.003 ps.
- Delay and slew changes of the worst paths' nets come from each neighbour's own edge through its
  wires, placed in its window for the latest or earliest crossing at each receiver, and are
  assigned to the timer's net arcs. The rounds go on until the worst path of each check is covered
  and the victims' edges settle. Switch factors stay on the other nets as a screen, and timing can
  pass only where no coupled net keeps them.
- Every glitch comes from every neighbour's own edge on the victim's network.
- The verdict is timed once more with the final windows.
- New cases (apart now misses after the factors pass, waveform), a comparison of the linear driver
  with the cells' netlists, and a comparison with transistor-level simulation of every neighbour.
- A checker bound into every lane catches the clock-gate enable mutants that sign-off's mutant
  check cannot reach (``make bench-probes``, ``make bench-probes-bad``).

The layouts, the SDC and every other check are release 1.5's. The check passes the state-changing
nets' glitches on the base and the speed grade and misses setup, hold and the data nets' glitches
at every level. Its early
changes read below the cells' netlists, so the hold figures bound nothing (`Crosstalk
<crosstalk.rst>`_). The check takes 13 to 25 minutes a layout, and no ``make signoff`` from a
clean checkout has run for this release. CI passed 37 of 37 in 13 minutes 17 seconds
on a fresh clone of ``639896d`` with an empty ``HOME``, ngspice installed.

Release 1.7
-----------

Commit ``ca1d560`` turns the crosstalk check into an analysis (specification, section Signal
integrity):

- Switch factors from the edges of victim and neighbour, 1 + tv/ta late and 1 - tv/ta early
  within 3 and -1, replace the fixed factor of two, which was no bound where the neighbour is
  faster.
- Timing windows from the timer on the core_clk cycle decide which couplings take a factor. They
  grow in rounds until they stop growing. parser_clk's fan-out and the input stream get none.
- Setup is given back the derates' share of the tree that launch and capture share, path by path.
- Glitches are screened by bounds that hold for any timing and simulated in ngspice with each
  neighbour aligned in its window, and each receiver is judged at the glitch's width against a new
  immunity table.
- The margin table covers every input pin of the three netlists and the SRAM's pins.
- Four new failing cases (apart, foreign, faster, floating), the failing case on the base, and a
  comparison with a full transistor-level simulation (``make crosstalk-compare``).

The layouts, the SDC and every other check are release 1.5's. The analysis misses every item at
every level, by more than the bound did, and three trials on the base closed nothing (`Crosstalk
<crosstalk.rst>`_). The check takes 11 to 13 minutes a layout, so ``make signoff`` with eight dry
runs would take over four hours, and none from a clean checkout has run for this release. CI
passed 35 of 35 in 14 minutes 48 seconds on a fresh clone of ``ca1d560`` with an empty ``HOME``,
ngspice installed.

Release 1.6
-----------

Commit ``9694605`` adds the block's own crosstalk check (``make check-crosstalk``), since
sign-off times every net with its coupling grounded. The check works as follows:

- The routed layout is extracted with the kit's max and min rules and every coupling kept.
- Both modes are timed at the three corners with each coupling doubled on the late side and absent
  on the early side, and setup takes no credit for a shared clock.
- Every net's glitch is bounded with all its neighbours switching at once, against the noise
  margin of its receivers. The margins and the holding resistance of the cells' outputs come from
  the kit's device models in ngspice, in two tables in ``signoff/devices/`` (``make
  device-tables``).

``make signoff`` runs the check after each level's sign-off run and on every dry run, with its
failing case on the base, and CI runs it on a small hand-written layout. The layouts, the SDC and
every other check are those of release 1.5 (specification, section Signal integrity).

The check misses every item at every level, and each stands open in ``signoff/pending`` with its
figure, cause and trials (`Crosstalk <crosstalk.rst>`_). About 40% of each clock net's capacitance
is coupling that no spacing reaches. With that coupling taken at its value the base passes and
every level's hold passes, while the revision's setup still misses by 0.148 ns and the speed
grade's by 1.409 ns on the data nets alone. Spacing rules, upper layers and stronger clock buffers
were tried on the base and made it no better. The glitch bound takes no timing windows and reaches
the whole supply on thousands of nets. Its figures hold only where the top level routes no signal
over the block.

``make signoff`` from a clean checkout ran uninterrupted in 132 minutes, with the folder at
11.4 GB at most. It gave SIGNOFF PASS at all three levels with every recorded figure repeated,
current density passing, crosstalk open as listed at each level and on each of the eight dry
runs, and 128 of 128 dry-run checks passing. Both stops stopped the stage as they must, on the
change that needs 32 XOR gates in the packer's region and on a register on parser_clk. CI passed 35 of 35 in 12 minutes
47 seconds on a fresh clone with an empty ``HOME``.

The commits after ``9694605`` change documents only. One of them records that the margin table
does not hold the weakest inputs. The table gives every input that it lacks, ports and SRAM pins
included, its weakest margin. A later run of the margin script over all 710 input pins of the
three netlists found weaker ones than the table's deepest stages:

.. list-table::
   :header-rows: 1

   * - input
     - margin at ss
     - table at ss
     - margin at ff
     - table at ff
   * - or4_1 D, low
     - 0.628 V
     - 0.633 V
     - 0.653 V
     - 0.670 V
   * - clkinv_1 A, high
     - 0.737 V
     - 0.778 V
     - 0.942 V
     - 0.971 V

The glitch figures are therefore up to 6% low, and every glitch item is open either way. That
run's script and table are not part of the release (design review, X12).

Release 1.5
-----------

Commit ``1b67df4`` adds ``make check-current-density``, which judges every piece of the supply
nets and every signal net of a routed layout against the kit's current limits at 100 C and
1.95 V (specification, section Power grid and current density). Sign-off does not make this
check.

- The supply nets are analysed at ff_100C_1v95 with each SRAM at its full-load figure.
- A signal net's current comes from its extracted capacitance, its rate on the workload (clock
  nets at two edges a cycle, scan nets at the shift clock) and its driver's edge.
- ``make signoff`` runs it after each level's sign-off run and on every dry run, with its failing
  cases (one SRAM's rails on a single cut, a 1 pF clock trunk). CI runs it on small hand-written
  cases.

Each crossing of a met4 and a met5 strap now carries a met5 stub with up to four rows of via4
cuts, because the channel pairs handed the current of the band under the macro row to the macro
row's straps through one cut. The abstract gives the stubs as met5 obstructions, and the hand-off
check requires every supply shape on met5 to be a pin or obstructed (`Current density
<current_density.rst>`_).

The dry runs keep only their reports, logs and final DEF once judged, because the checks' folders
filled the disk in release 1.4. The gated-clock register's dry run now passes clock slew at
117.68 ps, where its spare flop joins a leaf of lane 3's prime tree. In release 1.4 that tree was
one net and the flop missed at 151.93 ps.

The check's margins rest on assumed constants. With n = 1 in Black's law in place of 2, the worst
supply cut would stand at 100% (base) and 121% (speed grade). Nets that the workload never
switches are not judged (the worst would reach 65% at one transition every 10 ns). Each net's
whole current is taken on every piece as a bound, and the analysis joins a stub's cuts by one
resistor, whose current the check shares out by a ladder fed at one end (design review, items M3,
M4 and M7).

``make signoff`` from a clean checkout ran uninterrupted in 106 minutes 33 seconds, with the
folder at 11.0 GB at most. It gave SIGNOFF PASS at all three levels with the recorded figures
repeated, current density passing at each level and on all eight dry runs, and 128 of 128 dry-run
checks. CI passed 34 of 34 in 12 minutes 50 seconds.

The layouts of ``eb2c674`` are those of this release and of release 1.6. Their clock tree at each
corner, from ``make clock-report``, is given below as the mean arrival of core_clk at registers and
macros, the spread over them and the slowest register clock-pin edge. In mode shift the SRAMs are
not clocked and the registers' figures are the same.

.. list-table::
   :header-rows: 1

   * - level
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - base
     - 3.106 ns, 0.309 ns, 183 ps
     - 1.704 ns, 0.193 ns, 114 ps
     - 1.133 ns, 0.133 ns, 84 ps
   * - revision
     - 3.102 ns, 0.359 ns, 182 ps
     - 1.709 ns, 0.214 ns, 112 ps
     - 1.132 ns, 0.163 ns, 84 ps
   * - speed grade
     - 3.404 ns, 0.346 ns, 183 ps
     - 1.872 ns, 0.196 ns, 115 ps
     - 1.238 ns, 0.140 ns, 86 ps

The typical figures rest on the flow's extraction with nominal RC, and sign-off extracts the
base's slowest typical edge at 112 ps. The macros' clock is built to arrive no later than the
registers that take the macros' read data. In the revision it arrives up to 0.29 ns before the
mean, which is most of the spread. Over registers alone the spread at ss is 0.261, 0.136 and
0.319 ns. The speed grade's period budget uses the ss figures (specification, section Speed
grade).

Global routing lets up to two single tracks over on separate gcells pass, where the router reports
free tracks. The layouts of ``eb2c674`` need one in the base and one in the speed grade.

Release 1.4
-----------

Commit ``4f57f12`` adds tap groups of small spares within 50 um of every logic cell and a set
flop to each cluster. The metal-only stage gains buffers at the tap, mapping again when a routed
change misses setup, and second changes on an earlier one (`Tap groups of small spares
<tap_groups.rst>`_).

``make signoff`` from a clean checkout gave SIGNOFF PASS at all three levels with ``record`` 19 of
19, but did not finish on its own. The disk filled during the dry runs' checks, and the run was
killed. The check phase and both stops were run again in the same checkout: 127 checks passed and
the gated-clock register's clock slew stood open. CI passed 33 of 33 in 12 minutes 13 seconds.

Release 1.3
-----------

Commit ``6256ae2`` adds the clusters of spare cells and the metal-only stage (`Spare cells
<spare_cells.rst>`_, `Metal-only dry runs <metal_eco_dry_runs.rst>`_). ``make signoff`` from a
clean checkout ran in 81 minutes 9 seconds with SIGNOFF PASS at all three levels. Each of the five
dry runs passed fifteen checks and left electrical open. CI passed 32 of 32 in 10 minutes
52 seconds.

Release 1.2
-----------

Commit ``9b10011`` gates each SRAM's clock to its access cycles and each input FIFO entry to its
writes, which brought power to 81.5 to 82.5% of release 1.1's (`Whole sign-off runs with the SRAM
clock gates <signoff_5.rst>`_). ``make signoff`` from a clean checkout ran in 56 minutes
16 seconds with SIGNOFF PASS at all three levels. CI passed 28 of 28 in 10 minutes 9 seconds.

Release 1.1
-----------

Commit ``84ee97b`` adds the speed grade at 10.0 ns, the 0.5 ns transition limit on every net with
a buffer at each switching SRAM input, and the repeated post-route rounds (`Speed grade at 10.0 ns
<speed_grade.rst>`_, `SRAM input slew <sram_input_slew.rst>`_). ``make signoff`` from a clean
checkout ran in 51 minutes 49 seconds with SIGNOFF PASS at all three levels. CI passed 25 of 25 in
8 minutes 16 seconds.

Release 1.0
-----------

Commit ``959abc2`` holds the base and the format revision, with the base's RTL frozen at
``6cedb44``. Both levels gave SIGNOFF PASS on the layouts of ``4b41dc6`` (`Third whole sign-off
run: 4:1 die, data-flow floorplan, SRAM at the library's corner ratio <signoff_3.rst>`_, `First
whole sign-off run of the format revision <signoff_crc_1.rst>`_). ``make signoff`` from a clean
checkout ran in 34 minutes 36 seconds, with the floorplan check open on utilization alone (18.1%
and 19.0%).
