Crosstalk
=========

Sign-off times every net with its coupling grounded, so the block has a crosstalk check of its own
(``make check-crosstalk``), which runs on every level and every metal-only dry run. Release 1.8
takes the delay changes of the worst paths' nets and every glitch from waveforms on each victim's
linear RC network with every neighbour, solved by the project's own engine
(``scripts/coupled_network.py``), with release 1.7's switch factors kept as a screen
(specification, section Signal integrity). The tables after the first section come from the
check at release 1.8 on release 1.5's layouts, run with the extraction and first windows of the
run before it (``--reuse``) on this machine.

Release 1.9 layouts
-------------------

The check of release 1.8, unchanged, ran on the layouts of ``622817f`` after ``make
device-tables`` had written the device tables again from their netlists (the first run stopped
on ``no holding resistance for sky130_fd_sc_hd__o31a_4/X at ss``, a cell that the new netlists
use). The base's and the revision's runs took 50 to 54 minutes, three at a time beside the
sign-off runs. The speed grade's first run hung after one of its solver processes was killed for
memory, and it ran again in 31 minutes.

.. list-table::
   :header-rows: 1

   * - level
     - setup, ss, func / shift
     - hold, ss / ff, func
     - state-changing glitch (nets over)
     - data glitch (nets over)
   * - base
     - -7.583 / -12.901 ns, one arc (``rebuffer11033/X`` to ``_27007_/A2``) a whole cycle; the
       next path -3.247 ns
     - -13.122 / -0.975 ns
     - 99.9% (0)
     - 121.7% (86)
   * - revision
     - -18.972 / +2.024 ns, eleven arcs a whole cycle, nine into SRAM input buffers
     - -13.622 / -1.177 ns
     - 107.4% (3)
     - 139.5% (70)
   * - speed grade
     - -5.013 / +0.736 ns, no arc a whole cycle
     - -2.654 / -1.238 ns
     - 100.0% (0)
     - 136.5% (85)

A receiver that its neighbours can hold across its threshold takes a whole cycle by the check's
rule. On release 1.5's layouts the base had no such arc and the revision one; the new layouts have
one and eleven. The base's paths without one read -3.247 ns, against -2.629 ns before. No layout
fix was tried in this release.

Release 1.8 result
------------------

The check still misses setup, hold and the data nets' glitches at every level. No state-changing
net of the base or the speed grade is over its limit any more, and two of the revision are. On
the base it reads::

    setup func  ss_100C_1v60  worst -2.629 ns, 1700 endpoints below zero (-2.693 ns without any credit)
    hold  func  ss_100C_1v60  worst -1.442 ns, 1318 endpoints below zero
          switch factors alone: setup -2.671 ns without credit, hold -1.549 ns
          waveform changes on 494 nets of the worst paths (7252 net arcs) in 3 rounds, factors on the rest;
          410 changed nets switch outside the windows that aligned their neighbours (by up to 0.693 ns)
        setup  1 -2.629 ns  u_input_fifo.read_pointer[1]$_DFFE_PP_/Q -> g_lane[1].u_lane.x[8]$_DFFE_PP_/D
                 most coupled: clknet_0_core_clk 77.7 fF, net7709 75.9 fF, net7372 73.8 fF
    ss_100C_1v60: 56190 net sides screened by the bound, 5697 nets simulated
    ff_n40C_1v95: 56190 net sides screened by the bound, 8228 nets simulated
    PASS glitches on state-changing nets, worst 100.0% of the tolerated height, 0 nets over
    OPEN glitches on data nets, worst 132.3% of the tolerated height, 91 nets over

.. list-table::
   :header-rows: 1

   * - level
     - setup, ss, func (endpoints below zero)
     - setup, ss, shift
     - hold, ss, func / ff, func / worst
     - state-changing glitch, worst (nets over)
     - data glitch, worst (nets over)
   * - base, release 1.7 analysis
     - -2.478 ns (1,745)
     - +1.399 ns
     - -1.452 / -0.529 ns
     - 358.3% (159)
     - 948.9% (5,034)
   * - base, release 1.8 waveforms
     - -2.629 ns (1,700)
     - +1.395 ns
     - -1.442 / -0.693 / -1.442 ns
     - 100.0% (0)
     - 132.3% (91)
   * - revision, release 1.7 analysis
     - -2.997 ns (688)
     - +2.429 ns
     - -1.393 / -0.544 ns
     - 504.6% (170)
     - 806.8% (4,478)
   * - revision, release 1.8 waveforms
     - -17.721 ns (593; -3.273 ns with the switch factors alone)
     - +2.429 ns
     - -0.995 / -0.728 / -0.995 ns
     - 106.3% (2)
     - 127.1% (61)
   * - speed grade, release 1.7 analysis
     - -4.938 ns (3,092)
     - +0.798 ns
     - -2.201 / -0.825 ns
     - 384.8% (153)
     - 987.5% (5,192)
   * - speed grade, release 1.8 waveforms
     - -6.366 ns (3,127)
     - +0.802 ns
     - -2.547 / -2.598 / -40.257 ns (tt, shift)
     - 100.0% (0)
     - 146.9% (85)

What changed:

- Glitches. Every neighbour's response is now computed on the victim's network, from the
  neighbour's own edge through its own wires, instead of six simulated and the rest bounded. The
  worst state-changing glitch fell from 358.3% to at most 100.0% of what its receiver tolerates on
  the base and the speed grade and 106.3% on the revision (two SRAM select and write nets), and the
  data nets over fell from about 5,000 to 61 to 91. The worst data nets are
  strong inverters' outputs (inv_12, inv_16, clkinv_16) with 130 to 195 fF switching of 170 to
  260 fF, held at ff, whose glitch is 1.2 to 1.3 V for 0.2 to 0.3 ns.
- Timing. The waveform changes read about as large as the factors on the base (setup -2.629
  against -2.671 ns without credit) and larger on the speed grade (-6.366 against -5.045 ns). The
  comparison with the cells' netlists below shows why: the linear driver behind the library's
  drive resistance lets neighbours that switch after the victim's edge pull its driver back through
  50%, which the cell, fully on by then, does not allow. Those late changes are bounds, but far
  above the cell's.
- Changes of a whole cycle. Where the neighbours can hold a receiver across its threshold at every
  moment, or its change comes within 1 ns of the 4 ns cut, the change is a whole cycle. The
  revision has one such arc at ss in func (``rebuffer4954/Y`` to ``rebuffer13018/A``, which gives
  its setup of -17.721 ns against -3.273 ns with the factors alone), and the speed grade two at tt
  (``rebuffer316/Y`` to ``_27166_/B2`` in shift, which gives the -40.257 ns hold, and
  ``rebuffer313/Y`` to ``rebuffer314/A`` in func, setup -5.966 ns at tt). The glitch judgement does
  not run at tt, where these arcs arise.
- Windows. The changed nets' final arrivals leave the switch factors' windows that placed their
  neighbours, by up to 0.693 ns on the base, 14.9 ns on the revision and 39.7 ns on the speed
  grade, the last two at the whole-cycle arcs.
  This is not fed back (design review Z5).

The linear driver against the cells
-----------------------------------

``scripts/driver_comparison.py`` builds, for chosen victims of the base at ss in func, the check's
own job and an ngspice deck of the same circuit: the victim's extracted network with its
receivers' pins, every switching neighbour as its own linear source through its own network at
the check's placements, run once with the check's linear driver and once with the cell's
transistor netlist as the victim's driver, its input ramp chosen so that the quiet slew matches.
The linear deck reproduces the check within 0.29 ps at all 66 receivers, which checks the solver
and the deck. The run took 20 minutes for 17 victim edges on each side and 902 simulations.

.. list-table::
   :header-rows: 1

   * - side
     - receivers
     - check against the cell, at the check's placements
     - with every neighbour moved together, up to +-200 ps
   * - late
     - 33
     - at or above at all; 11 of 17 edges read 0.35 to 0.58 ns against under 0.5 ps in the cell;
       closest net5478 (buf_1), 80.5 against 68.2 ps
     - at or above at all; closest net5478, 80.5 against 74.3 ps
   * - early
     - 33
     - below at all, ratio 0.62 to 0.97 (_04866_, nand2_1, -203.7 against -286.5 ps)
     - below, down to a ratio of 0.32 (net5046, -100.6 against -312 ps)

On the late side the linear driver, behind the library's drive resistance, lets neighbours that
switch after the edge pull the driver node back through 50%, while the cell is fully on by then
and holds its output, so most late figures are bounds far above the cell's. On the early side the
cell, only partly on during its edge, passes more of the injected charge than a fixed resistance
does. With three times the resistance on the early side the check still read below the cell on
_04866_ (-690 against -990 ps at the worst shift). Part of the early shortfall may come from the
test itself: the slew matching needed input ramps of 1 to 5.5 ns, which keep the cell in its
high-gain region longer, and on 9 of the 17 edges (the clock buffers, buf_1 and sdfxtp_2) the
cell's slew could not be matched. The early changes, and with them every hold figure of this
release, are therefore not shown to bound the circuit (design review Z10).

Comparison with a full simulation
---------------------------------

``make crosstalk-compare`` now simulates every coupled neighbour switching at transistor level,
free within its window, for the worst net of each class, twenty nets drawn from each class
(seed 1729) and the three worst setup and hold paths stage by stage. Only part of it ran: the
glitch nets below, before the runs were stopped, with the windows of the same layout. The
transistor-level paths did not run, since a stage of the tree root with 401 switching neighbours
takes about an hour, and the path comparison has no figures.

.. list-table::
   :header-rows: 1

   * - net (class), corner, receiver
     - neighbours switching
     - check (V)
     - simulation (V)
     - ratio
   * - net10967 (clock gate enable), ss, u_slot_bank's gate GATE
     - 10 of 11
     - 0.527
     - 0.410
     - 1.29
   * - net7195 (scan enable), ff, rebuffer7146/A
     - 41 of 41
     - 0.251
     - 0.182
     - 1.38
   * - net6750 (scan enable), ff, frequency[8] SCE
     - 50 of 50
     - 0.232
     - 0.179
     - 1.30
   * - net11598 (reset), ff, u_rebuild.index[3] RESET_B
     - 47 of 48
     - 0.384
     - 0.267
     - 1.44
   * - clknet_leaf_0__00529_ (clock), ff, FIFO entry 8 storage[5] CLK
     - 82 of 86
     - 0.456
     - 0.314
     - 1.45
   * - _06563_ (clock gate enable), ff
     - 216 of 224
     - 0.575 (both receivers)
     - 0.480
     - 1.20
   * - _00836_ (data), ff, _16222_/A2
     - 10 of 10
     - 0.569
     - 0.341
     - 1.67
   * - s_axis_tdata[21] (data), ff, input9341/A
     - 4 of 4
     - 0.482
     - 0.474
     - 1.02

The check is at or above the simulation on every glitch compared, by 1.02 to 1.67 times, against
4.5 to 26 times for release 1.7. The simulated pulses are wider than the check's (0.160 against
0.198 ns on net10967), because the cells' holding resistance rises as their output leaves the
rail. All the nets at the top are held high at ff in func. No delay figure was compared at
transistor level beyond the driver comparison above.

Failing cases, release 1.8
--------------------------

The small cases (``make check-crosstalk-cases``, in CI) read::

    within    CROSSTALK PASS: setup +1.238 ns, hold +0.117 ns (every coupled net with a waveform change)
    over      CROSSTALK FAIL: setup -4.677 ns, hold -1.691 ns; glitch 150.2% on the reset net
    apart     switch factors alone: setup +0.188 ns; CROSSTALK FAIL: setup -0.232 ns
    foreign   CROSSTALK FAIL: setup -0.303 ns
    twice     setup +0.271 ns at a fixed factor of two
    faster    CROSSTALK FAIL: setup -3.235 ns, hold -2.518 ns
    waveform  switch factors alone below zero; CROSSTALK FAIL: setup -0.503 ns
    floating  node capture:RESET_B has no resistive path to the driver reset_driver:X, so it floats
    uncoupled parasitics hold no coupling capacitance

The base with 0.4 pF added between lane 1's frequency bank address (net9525) and the core_clk
trunk, and between lane 1's slot bank gate enable (_02498_) and the trunk (``make
check-crosstalk-bad``, in ``make signoff``, 1,243 s) still fails as it must::

    CROSSTALK FAIL: setup -65.491 ns, hold -86.644 ns with coupling; worst glitch 162.0% of the
    tolerated height on a state-changing net, 132.3% on data (1223 s)
    crosstalk case: setup -2.629 ns plain, -65.491 ns coupled; net9525 is among the most coupled on
    a path at -40.999 ns; _02498_ is over its margin

The case apart is now the one where the factors pass and the waveforms miss: the toggle input
switches after the victim's window, so its factor stays 1, but the victim's slow edge (0.85 ns)
is still running and its change is 0.536 ns. No case now shows a neighbour that the windows keep
away, since the case's 1.95 ns cycle puts every neighbour within the 4 ns reach. The case waveform
(20 fF from the buf_8 neighbour along the weak victim) gives the victim a change of 0.48 ns and
keeps setup below zero. The check uses no threshold on neighbours, so no case for one exists.

Fixes, release 1.8
------------------

No layout change was made for this release. Release 1.7's three trials on the base, each the
whole flow on a copy with one change, were judged again by the check from waveforms, timing only
(``--timing-only``, which is never a verdict), since two of them use cells that the device tables
lack:

.. list-table::
   :header-rows: 1

   * - layout
     - setup, ss, func, waveforms / factors alone
     - hold, ss, func, waveforms / factors alone
   * - base, release 1.5
     - -2.629 / -2.671 ns
     - -1.442 / -1.549 ns
   * - twice the spacing on every clock net
     - -3.000 / -2.961 ns
     - -1.175 / -1.577 ns
   * - a tree of 8x and 16x clock buffers
     - -3.516 / -3.697 ns
     - -1.812 / -2.061 ns
   * - a 2.0 ns setup guard band in the flow's repairs
     - -2.703 / -2.766 ns
     - -1.121 / -1.568 ns

None closes setup or hold, and none is kept. The guard band leaves the fewest endpoints below
zero (1,206 against 1,700). The worst items are set by the linear driver's late bound
on data nets with many neighbours rather than by the tree's root (its change is 0.139 ns late at
ss on the base), so a tree fix alone cannot close them, and the early side bounds nothing yet. We
made no fourth attempt: a fix at the nets of the worst paths needs a late change that is not a
bound far above the cells' first, and the speed grade's guard band needs the early side bounded.

What failed or went unchecked, release 1.8
------------------------------------------

- The early changes read below the cells' netlists, so no hold figure bounds the circuit.
- The switch factors bound no waveform change, and the changed nets' arrivals leave the windows
  that placed their neighbours. Neither is fed back.
- The transistor-level comparison ran for eight glitch nets, not the forty drawn nor the six
  paths.
- The check took 13 to 25 minutes a layout with three runs at once on this machine, and three
  at once with a fourth ran out of memory (9.3 GB each in the glitch phase); one dry run's worker
  pool hung after that and was run again.
- The ``make signoff`` of a clean checkout did not run for this release.

Release 1.7 analysis
--------------------

Release 1.7's check missed every item at every level. On the base it read::

    setup func  ss_100C_1v60  worst -2.478 ns, 1745 endpoints below zero (-2.558 ns without any credit)
    hold  func  ss_100C_1v60  worst -1.452 ns, 993 endpoints below zero
          685630 of 701618 coupling sides switch within the victim's window late (170653 fF, factor up to 3.00), 686667 early
        setup  1 -2.478 ns  u_sequencer.phase[7]$_DFFE_PP0P_/Q -> u_input_fifo.read_pointer[3]$_DFFE_PP_/D
                 most coupled: clknet_0_core_clk 77.7 fF, clknet_2_1_0_core_clk 62.6 fF, net11571 59.5 fF
    ss_100C_1v60: 56190 net sides screened by the bound, 5692 nets simulated
    ff_n40C_1v95: 56190 net sides screened by the bound, 8226 nets simulated
    OPEN glitches on state-changing nets, worst 358.3% of the tolerated height, 159 nets over
    OPEN glitches on data nets, worst 948.9% of the tolerated height, 5034 nets over

.. list-table::
   :header-rows: 1

   * - level
     - setup, ss, func (endpoints below zero)
     - setup, ss, shift
     - hold, ss, func / ff, func
     - state-changing glitch, worst (nets over)
     - data glitch, worst (nets over)
   * - base, release 1.6 bound
     - -0.919 ns (214)
     - +2.360 ns
     - -0.655 ns / not read
     - 265.8% of the DC margin (181)
     - 291.0% (6,736)
   * - base, release 1.7 analysis
     - -2.478 ns (1,745)
     - +1.399 ns
     - -1.452 / -0.529 ns
     - 358.3% of the tolerated height (159)
     - 948.9% (5,034)
   * - revision, release 1.6 bound
     - -1.292 ns (247)
     - +3.570 ns
     - -0.644 ns / not read
     - 291.0% (204)
     - 291.0% (6,449)
   * - revision, release 1.7 analysis
     - -2.997 ns (688)
     - +2.429 ns
     - -1.393 / -0.544 ns
     - 504.6% (170)
     - 806.8% (4,478)
   * - speed grade, release 1.6 bound
     - -2.761 ns (2,312)
     - +1.795 ns
     - -0.855 ns / not read
     - 273.2% (179)
     - 291.0% (6,759)
   * - speed grade, release 1.7 analysis
     - -4.938 ns (3,092)
     - +0.798 ns
     - -2.201 / -0.825 ns
     - 384.8% (153)
     - 987.5% (5,192)

The eight metal-only dry runs read alike, from -2.478 to -4.986 ns for setup (`Metal-only dry
runs <metal_eco_dry_runs.rst>`_).

The analysis reads worse than the fixed bound for setup and hold, for two reasons that the bound
had wrong in the other direction:

- The factor of two was not a bound. The tree's nets have slow edges (a slew of 0.56 ns on the
  base's root net under coupling) and their neighbours fast ones (down to about 10 ps), so the ratio of
  edges puts the late factor at three and the early one at minus one on most of the tree's
  coupling, where release 1.6 took two and zero.
- The windows relieve almost nothing. A data net's window spans 5.0 ns of the 12 ns cycle at the
  median, every window is widened by the setup uncertainty and half an edge, and the trunk's
  windows hold both clock edges, since the SRAMs launch on the falling one. Of 701,618 coupling
  sides on the base at ss in func, 685,630 switch within their victim's window. The three rounds
  grew the coupling that takes a factor from 989.5 to 1,022.0 pF over the six modes and corners.

On the base the tree's late arrival grew by 0.86 ns at the median under the analysis and its early
arrival fell by 0.75 ns, against the timing of the coupling at its value. The derates' credit on
the shared tree gave back 0.080 ns on the worst path. Hold misses on the input ports' paths
(scan_in, m_axis_tready), which share no tree with their capture clock.

The glitch figures are over 100% where a sum of bounds passes the supply. The check simulates each
net's six most coupled neighbours and bounds the rest, and the linear network has no clamp, so a
figure far over 100% reads as over and no more. The simulation relieved about half of the nets
that the screen failed.

Comparison with a full simulation, release 1.7
----------------------------------------------

``make crosstalk-compare`` picked from the base's run the worst simulated glitch of each class,
three data nets near their limit, and the most coupled data net of each of the five worst setup
paths, and simulated each in ngspice with every coupled neighbour's own wires, the victim's and the
switching neighbours' drivers at transistor level from the kit's netlists, and the quiet neighbours
held by their holding resistance. Twelve neighbours switch in each simulation, the most coupled
that can switch on their own, free to move over 1 ns (glitches) or 1.5 ns around the victim's edge
(delays), and the search keeps the worst timing. The check takes every neighbour, so the
simulation is a lower reading of the same net. The check's figure was at or above the
simulation's at every one of the 32 receivers that it gives a figure for (the delay rows' other
nine receivers lie off the path; 424 simulations, 28 minutes)::

    validation: 15 rows, 424 simulations, 0 failed, 0 receivers below the simulation (1704 s)

.. list-table::
   :header-rows: 1

   * - net (class, corner, level held or edge)
     - worst receiver
     - check
     - simulation
   * - clknet_6_20__f_core_clk (clock, ff, held high)
     - clkbuf_leaf_82_core_clk/A
     - 2.629 V
     - 0.299 V
   * - _06563_ (clock gate enable, ff, high)
     - load_slew13129/A
     - 3.425 V
     - 0.237 V
   * - net10980 (reset, ff, high)
     - load_slew10496/A
     - 2.557 V
     - 0.192 V
   * - net6748 (scan enable, ff, high)
     - rebuffer6928/A
     - 2.740 V
     - 0.180 V
   * - net9265 (SRAM select, ff, high)
     - sram_input9575/A
     - 1.552 V
     - 0.309 V
   * - _01796_ (SRAM write, ff, high)
     - sram_input9533/A
     - 2.353 V
     - 0.429 V
   * - net10198 (data, worst, ff, high)
     - sram_input9706/A
     - 9.072 V
     - 0.343 V
   * - net11225 (data, near its limit, ff, low)
     - _17781_/CIN
     - 0.958 V
     - 0.071 V
   * - g_lane[0].u_lane.table_word[18] (data, near its limit, ss, high)
     - rebuffer1394/A
     - 0.785 V
     - 0.172 V
   * - net10027 (data, near its limit, ss, low)
     - _27175_/A2
     - 0.784 V
     - 0.175 V
   * - net11571 (worst setup path, ss, rising)
     - rebuffer8927/A
     - +0.149 ns
     - +0.037 ns
   * - net776 (second path, ss, rising)
     - rebuffer11290/A
     - +0.135 ns
     - +0.058 ns
   * - net3053 (third path, ss, falling)
     - _15975_/A
     - +0.117 ns
     - +0.031 ns
   * - net9149 (fourth path, ss, rising)
     - rebuffer1132/A
     - +0.233 ns
     - +0.071 ns
   * - net8927 (fifth path, ss, falling)
     - _15990_/CIN
     - +0.185 ns
     - +0.028 ns

A delay figure is the coupling's share of the stage (the timer's stage delay with the factors less
the same with the coupling at its value, over the late derate), against the simulated delay with
the neighbours switching against the victim less the same with them quiet. The check reads the
glitches 4.5 to 26 times the simulation and the delays 2.3 to 6.6 times. The glitch excess comes
mostly from the bounds on the weaker neighbours, and the delay excess from the factor near three,
which the full simulation does not reach with neighbours of finite edges.

What the tree costs, release 1.7
--------------------------------

A run with every clock net's coupling kept at its value (``--plain-nets``, timing only, which is
never a verdict) shows how much any change to the tree alone could give back. The base's setup at
ss in func came to -0.802 ns (94 endpoints below zero, against 1,745) and hold to +0.244 ns. So a
tree free of coupling would close hold, and setup would still miss by 0.8 ns on the data nets'
coupling alone.

Failing cases, release 1.7
--------------------------

The base with 0.4 pF between lane 1's frequency bank address (net9525) and the core_clk trunk, and
between lane 1's slot bank gate enable (_02498_) and the trunk, fails as it must::

    crosstalk case: setup -2.478 ns plain, -13.104 ns coupled; net9525 is among the most coupled on a path at -8.804 ns; _02498_ is over its margin

The small cases (``make check-crosstalk-cases``, in CI, 19 s) read::

    within    CROSSTALK PASS: setup +1.238 ns, hold +0.117 ns with coupling
    over      CROSSTALK FAIL: setup -7.771 ns; OVER 167.6%  1.314 V, 2.647 ns wide against 0.784 V ... net reset (simulated)
    uncoupled crosstalk: .../uncoupled.spef holds no coupling capacitance
    apart     CROSSTALK PASS: setup +0.188 ns (6 fF of coupling raised, the toggle input outside the victim's window)
    foreign   CROSSTALK FAIL: setup -0.003 ns (74 fF raised with the toggle input taken as another clock's)
    twice     PASS setup with coupling, worst +0.271 ns (a fixed factor of two)
    faster    CROSSTALK FAIL: setup -0.472 ns (the buf_8 neighbour's edge gives a factor near three)
    floating  crosstalk: victim reset@ss_100C_1v60: node capture:RESET_B has no resistive path to the driver reset_driver:X, so it floats

The foreign case misses by 3 ps only, since a larger coupling slows the weak victim until its own
window reaches the toggle input's.

Fixes, release 1.7
------------------

Three trials ran on the base under the new analysis, each the whole flow on a copy with one change,
judged by the check. None closed an item, so none was kept, and every item stays open with its
figure in ``signoff/pending``. The flow's own timing met setup and hold in each.

.. list-table::
   :header-rows: 1

   * - trial
     - flow's setup / hold
     - setup, ss, func (endpoints)
     - hold, ss / ff
     - glitches over, state-changing / data
   * - release 1.5's layout
     - +1.345 / +0.101 ns
     - -2.478 ns (1,745)
     - -1.452 / -0.529 ns
     - 159 / 5,034
   * - twice the spacing on every clock net (``create_ndr``, ``assign_ndr -all_clocks`` before
       global routing), against the tree's coupling
     - +1.240 / +0.104 ns
     - -2.828 ns (1,907)
     - -1.553 / -0.562 ns
     - 158 / 5,277
   * - a tree of 8x and 16x buffers only, for faster edges on the tree
     - +0.940 / +0.109 ns
     - -3.608 ns (2,127)
     - -2.057 / -0.733 ns
     - not judged (the repair used o22a_4, which the device tables lack)
   * - a guard band of 2.0 ns on setup in the flow's repairs (``setup_margin``,
       ``eco_setup_margin``), for the data paths' coupling
     - +1.351 / +0.110 ns
     - -2.616 ns (1,729)
     - -1.474 / -0.560 ns
     - not judged (o211a_4 lacks from the tables)

The spacing rule replaced the tree's own wider rule on its upper levels and did not lower the
coupling that takes a factor (1,024.5 against 1,022.0 pF over the modes and corners). The stronger
tree was longer and its late arrivals later. The guard band made the repair resize 11,722 cells
and insert 1,901 buffers, but the worst paths are limited by the SRAM address inputs, so the flow's
worst slack stayed at +1.351 ns and the coupled one moved little.

The cause on the timing side is the tree: 40% of each clock net's
capacitance is coupling, mostly to the wires crossing it on the layers above and below, and its
edges are slow against its neighbours'. Release 1.6's trials showed that spacing does not reach
that coupling, and shields on the same layer would not either. A fix would have to move the data
wires that cross the tree or make the tree's edges as fast as its neighbours'. The run with the
tree's coupling at its value bounds what a change to the tree alone can give: hold would pass, and
setup would still miss by 0.802 ns. The speed grade, which closes at +0.088 ns in sign-off's timing, would need a
guard band of about 5 ns at 10 ns on this reading, so none was set.

What was not done, release 1.7
------------------------------

- The rounds stop when the coupling that takes a factor grows by less than 0.5%, and what the
  last round adds is not timed again. The windows start from the timing without coupling, the
  usual practice, which is not a proof that they hold every switching time.
- Only six neighbours of a net are simulated. The rest add their bounds.
- A data net's glitch counts wherever it reaches, without a check of the sampling window.
- The check takes 11 to 13 minutes a layout on this machine, so ``make signoff`` with eight dry
  runs takes over four hours, beyond the three hours aimed at. No ``make signoff`` from a clean
  checkout ran for this release.

Release 1.6 bound
~~~~~~~~~~~~~~~~~

The check misses every item at every level. On the base it reads::

    setup func  ss_100C_1v60  worst -0.919 ns, 214 endpoints below zero (-0.302 ns with the shared-clock credit)
    hold  func  ss_100C_1v60  worst -0.655 ns, 148 endpoints below zero
        setup  1 -0.919 ns  u_sequencer.phase[7]$_DFFE_PP0P_/Q -> u_input_fifo.read_pointer[3]$_DFFE_PP_/D
                 most coupled: clknet_0_core_clk 77.7 fF, clknet_2_1_0_core_clk 62.6 fF, net11571 59.5 fF
    OPEN glitches on state-changing nets, worst 265.8% of margin, 181 nets over
    OPEN glitches on data nets, worst 291.0% of margin, 6736 nets over

.. list-table::
   :header-rows: 1

   * - level
     - setup, ss, func, without / with the shared-clock credit
     - hold, ss
     - state-changing glitch (nets over)
     - data glitch (nets over)
     - with the clock nets' coupling at its value: setup / hold
   * - base
     - -0.919 / -0.302 ns
     - -0.655 ns
     - 265.8% (181)
     - 291.0% (6,736)
     - +0.099 / +0.048 ns
   * - revision
     - -1.292 / -0.356 ns
     - -0.644 ns
     - 291.0% (204)
     - 291.0% (6,449)
     - -0.148 / +0.055 ns
   * - speed grade
     - -2.761 / -1.779 ns
     - -0.855 ns
     - 273.2% (179)
     - 291.0% (6,759)
     - -1.409 / +0.033 ns

Sign-off's own figures for the same layouts are +1.345, +1.031 and +0.088 ns of setup and
+0.101, +0.101 and +0.094 ns of hold. The eight dry runs miss alike, and their setup is worse
where the change adds long wires beside old ones (-1.948 ns after the register change on the base,
-2.273 ns after the packer change).

Cause
-----

About 40% of a clock net's capacitance is coupling: 5.26 pF of 12.31 pF over the base's clock
nets with the max rules. The bound takes it doubled on the launch clock and absent on the capture
clock of a setup check, and the reverse for hold, which opens more than a nanosecond between two branches of
the tree at ss. Every path through the part of the tree that the two clocks do not share carries
that difference. With the clock nets' coupling taken at its value, as sign-off takes it, the base
passes and every level's hold passes (last column). Most of the clock nets' coupling is to the wires
that cross them on the layers above and below: the 20 nets that the tree builder already gives its
wide rule (four times the met4 spacing) carry 41% coupling against 43% for the rest.

The glitch bound is the smaller of a charge bound and Devgan's current bound. On a net whose
neighbours switch in 20 ps and whose own time constant is longer, both approach the share of the
net's capacitance that switches, 40% to 60% on the worst nets, and many nets reach the whole
supply. The margins are 0.670 V (low) and 0.956 V (high, capped by the holding resistance's
offset) at ff, 0.633 and 0.778 V at ss, from the kit's deepest stages.

Trials under the bound
~~~~~~~~~~~~~~~~~~~~~~

Four trials ran on the base, each from the clock tree stage or the start of the routed stage on
a copy of the flow, and were judged by the check with the same margins. None closed an item, so
none was kept, and the release keeps release 1.5's layouts. The flow's own timing of each trial
met setup and hold, and the router left no violation.

.. list-table::
   :header-rows: 1

   * - trial
     - setup / hold with the bound
     - state-changing (nets over)
     - data nets over
   * - release 1.5's layout
     - -0.919 / -0.655 ns
     - 265.8% (181)
     - 6,736
   * - a rule of twice the spacing on every clock net (``create_ndr``, ``assign_ndr -all_clocks``)
     - -1.026 / -0.647 ns
     - 262.4% (179)
     - 6,927
   * - the same with the clock routed on met4 and met5 (outside the requirement of signals on met1
       to met4, so it could not have been adopted)
     - -1.136 / -0.827 ns
     - 291.0% (174)
     - 6,792
   * - the same with a tree of 16x clock buffers only
     - -1.829 / -0.826 ns
     - 261.2% (168)
     - 6,868
   * - the drivers of the enables, resets, scan enables and SRAM selects and write enables sized to
       at least a 4x buffer's drive (190 of 773) in the routed stage
     - -0.928 / -0.613 ns
     - 235.9% (161)
     - 6,765

The spacing rule took the clock nets' coupling from 5.26 to 4.77 pF, and replaced the tree's own
wider rule on its upper levels. The stronger tree was longer and slower. The sized drivers brought
20 state-changing nets under their margins and left the rest at the charge bound.

Not done in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

No timing windows are used, and no net is simulated as a whole, so the glitch figures are bounds
and not estimates. The margins of inputs other than the kit's deepest stages and the small case's
receivers are taken as the weakest of the table. Shields, which the router does not draw, were not
tried.
