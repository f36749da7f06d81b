make signoff from a clean checkout
==================================

Release 1.10
------------

A fresh clone of commit ``182aaa1``, with its own empty ``build/``, ran ``make signoff`` with a
plain environment on this machine, beside the dry runs in the working build and a CI run. The
three levels to GDS and their hand-off views took about 23 minutes. The three final DEFs are byte for byte those of ``622817f`` in the working build (sha256
``c383b9e9a428``, ``111ee0eb9813`` and ``a3ea8458792c`` for the base, the revision and the speed
grade), and every sign-off figure equals release 1.9's. The whole sign-off runs and the checks
after each took 3 hours 49 minutes, more than half of it in the crosstalk checks (2,605 s, 2,119 s
and 2,227 s) and their failing cases (1,748 s for the coupled one). ``lock`` printed N/A,
because the clone had no locked folder beside it.

.. code-block:: text

   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   13 passed, 0 failed                      (bench, whole project bench of the base)
   16 passed, 0 failed                      (crc-bench)
   bench: the probe fails as it must on lane 2's P4 gate held open
   write side: fails as it must on the torn case
   CURRENT DENSITY PASS: worst 69.9% (met2, net clknet_1_0_0_core_clk)
   current density: fails as it must on the case sram_cuts
   current density: fails as it must on the case clock_trunk
   CROSSTALK OPEN: setup -12.901 ns, hold -13.122 ns with coupling; worst glitch 99.9% of the tolerated height on a state-changing net, 121.7% on data (2605 s)
   crosstalk: fails as it must on the coupled case
   crosstalk: fails as it must on the case over
   crosstalk: fails as it must on the case uncoupled
   crosstalk: fails as it must on the case apart
   crosstalk: fails as it must on the case foreign
   crosstalk: fails as it must on the case faster
   crosstalk: fails as it must on the case waveform
   crosstalk: fails as it must on the case floating
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults
   CURRENT DENSITY PASS: worst 66.0% (via4, net VDD)
   CROSSTALK OPEN: setup -18.972 ns, hold -13.622 ns with coupling; worst glitch 107.4% of the tolerated height on a state-changing net, 139.5% on data (2119 s)
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   CURRENT DENSITY PASS: worst 81.7% (via4, net VSS)
   CROSSTALK OPEN: setup -5.013 ns, hold -2.654 ns with coupling; worst glitch 100.0% of the tolerated height on a state-changing net, 136.5% on data (2227 s)

The crosstalk check stood open at each level with release 1.9's figures, as ``signoff/pending``
lists them. Coverage and mutants came from the new bench: 30 of 30 and 18 of 20 at every level,
lines 98.5%, 98.9% and 98.5%.

We stopped the run after 4 hours 11 minutes, when it reached its dry runs, since they would have taken about four more
hours (the crosstalk check takes about half an hour on each of the eight). They ran in the
working build on the same layouts with the same scripts instead (`Metal-only dry runs
<metal_eco_dry_runs.rst>`_): seven pass all 16 checks and the revision's register change fails
slack, which ``signoff/pending`` lists. Current density passed on the five dry runs that reached
it, and the crosstalk check ran on four of them before we stopped that loop too. So this release has no ``make signoff`` that ran
to its end, and one whole run needs about nine hours on this machine.

Release 1.6
-----------

A fresh clone of commit ``9694605``, with its own empty ``build/``, ran ``make signoff`` with a
plain environment and ended with exit 0 after 132 minutes 7 seconds, uninterrupted. The levels,
their own checks, hand-off views and floorplan comparisons took about 19 minutes, the three whole
sign-off runs with the current density and crosstalk checks after each and their failing cases
about 46, and the eight dry runs with their 128 checks, both checks on each and both stops about
69. The three final DEFs are byte for byte those of the recorded runs of ``eb2c674``, and
``record`` passed at each level (19 of 19). ``lock`` printed N/A, because the clone had no locked
folder beside it. A second fresh clone of ``9694605`` ran ``.ci/run`` with an empty ``HOME``
beside it: 35 passed, 0 failed, in 12 minutes 47 seconds.

.. code-block:: text

   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   CROSSTALK OPEN: setup -0.919 ns, hold -0.655 ns with the delay bound; worst glitch 265.8% of margin on a state-changing net, 291.0% on data (101 s)
   CROSSTALK FAIL: setup -6.827 ns, hold -3.074 ns with the delay bound; worst glitch 291.0% of margin on a state-changing net, 291.0% on data (99 s)
   crosstalk case: setup -0.919 ns plain, -6.827 ns coupled; net9525 is among the most coupled on a path at -4.978 ns; _02498_ is over its margin
   crosstalk: fails as it must on the coupled case
   CROSSTALK PASS: setup +1.238 ns, hold +0.117 ns with the delay bound; worst glitch 12.8% of margin on a state-changing net, 17.6% on data (1 s)
   crosstalk: fails as it must on the case over
   crosstalk: fails as it must on the case uncoupled
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults
   CROSSTALK OPEN: setup -1.292 ns, hold -0.644 ns with the delay bound; worst glitch 291.0% of margin on a state-changing net, 291.0% on data (91 s)
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   mianus_rans lane_round CROSSTALK OPEN: setup -0.920 ns, hold -0.641 ns
   mianus_rans decoder_register CROSSTALK OPEN: setup -1.948 ns, hold -0.660 ns
   mianus_rans packer_busy CROSSTALK OPEN: setup -2.273 ns, hold -0.637 ns
   mianus_rans set_register CROSSTALK OPEN: setup -0.988 ns, hold -0.622 ns
   mianus_rans lane_gated_register CROSSTALK OPEN: setup -0.920 ns, hold -0.636 ns
   mianus_rans_crc decoder_register CROSSTALK OPEN: setup -1.292 ns, hold -0.693 ns
   mianus_rans_fast lane_round CROSSTALK OPEN: setup -2.779 ns, hold -0.919 ns
   mianus_rans lane_round_then_packer_busy CROSSTALK OPEN: setup -1.621 ns, hold -0.679 ns
   metal-eco-stop: packer_data_invert stops with 'stopped: no free', as it must
   metal-eco-stop: fifo_write_register stops with 'no spare lies in the FIFO.s write domain', as it must

The current density check passed at each level and on each dry run with release 1.5's figures
(68.2%, 65.4% and 83.1%; 65.4% to 83.5% on the dry runs). The crosstalk check stood open on every
item at each level and each dry run, as ``signoff/pending`` lists it, with the figures of its runs
in place. Each level's own checks printed the same verdicts as in release 1.5, and all 128 dry-run
checks passed (``build/metal_eco/runs.txt``).

We sampled the clone's folder once a minute. It peaked at 11.4 GB during the dry runs' checks and
ended at 8.0 GB. So ``make signoff`` needs about 12 GB of free disk beside the kit and the tools.

Release 1.5
-----------

A fresh clone of commit ``1b67df4``, with its own empty ``build/``, ran ``make signoff`` with a
plain environment and ended with exit 0 after 106 minutes 33 seconds, uninterrupted. The levels,
their own checks, hand-off views and floorplan comparisons took about 19 minutes, the three whole
sign-off runs with the current density check after each and its two failing cases about 40, and
the eight dry runs with their 128 checks, the current density check on each and both stops about
50. The three final DEFs are byte for byte those of the recorded runs of ``eb2c674``, and every
sign-off figure but the bench's run time equals them (``record`` passed at each level). ``lock``
printed N/A, because the clone had no locked folder beside it. A second fresh clone of ``1b67df4``
ran ``.ci/run`` with an empty ``HOME`` beside it: 34 passed, 0 failed, in 12 minutes 50 seconds.

.. code-block:: text

   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   CURRENT DENSITY FAIL: worst 283.0% (via4, net VDD)
   current density: fails as it must on the case sram_cuts
   CURRENT DENSITY FAIL: worst 340.4% (met2, net clknet_0_core_clk)
   current density: fails as it must on the case clock_trunk
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults
   CURRENT DENSITY PASS: worst 65.4% (via4, net VDD)
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   CURRENT DENSITY PASS: worst 83.1% (met2, net clknet_1_0_0_core_clk)
   mianus_rans lane_round CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   mianus_rans decoder_register CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   mianus_rans packer_busy CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   mianus_rans set_register CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   mianus_rans lane_gated_register CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   mianus_rans_crc decoder_register CURRENT DENSITY PASS: worst 65.4% (via4, net VDD)
   mianus_rans_fast lane_round CURRENT DENSITY PASS: worst 83.5% (met2, net clknet_1_0_0_core_clk)
   mianus_rans lane_round_then_packer_busy CURRENT DENSITY PASS: worst 68.2% (via4, net VSS)
   metal-eco-stop: packer_data_invert stops with 'stopped: no free', as it must
   metal-eco-stop: fifo_write_register stops with 'no spare lies in the FIFO.s write domain', as it must

Each level's own checks printed the same verdicts as in release 1.4 (the floorplan check open on
utilization alone at 21.2%, 22.3% and 21.2%, scan flush, spare check and both its failing cases,
four-state run, SRAM clock check, equivalence, hand-off check, floorplan comparison). All 128
dry-run checks passed (``build/metal_eco/runs.txt``), the gated-clock register's clock slew among
them.

We sampled the clone's folder once a minute. It peaked at 11.0 GB during the dry runs' checks and
ended at 7.2 GB, of which the dry runs keep 0.6 GB. So ``make signoff`` needs about 11 GB of free
disk beside the kit and the tools.

Release 1.4
-----------

A fresh clone of commit ``4f57f12``, with its own empty ``build/``, ran ``make signoff``. In 48
minutes it built all three levels with their clusters and tap groups, ran the own checks of each
(the spare check and both of its failing cases included), each level's hand-off views, the
floorplan comparisons and the whole sign-off run of each level. All three levels ended in SIGNOFF
PASS with every recorded figure repeated (``record`` 19 of 19 at each level), and the three final
DEFs are byte for byte those of the recorded runs of ``f06df50``. The eight metal-only dry runs'
stages then ran in 11 minutes.

The run did not finish on its own. During the dry runs' sign-off checks the disk filled (the
checks' folders took 30 GB in that checkout, beside older builds on the same disk), and the shell
that had started the run was restarted, which killed it. We freed space and ran the check phase
and both stops again in the same checkout, with the recipe's own commands and the stages' outputs
as they were, in 37 minutes: 127 checks passed, one stood open as ``signoff/pending`` lists it, and both stops stopped with their messages. ``lock`` printed N/A, because the clone had no locked folder beside
it. A second fresh clone of ``4f57f12`` ran ``.ci/run`` with an empty ``HOME``: 33 passed, 0
failed, in 12 minutes 13 seconds.

.. code-block:: text

   base
   FLOORPLAN CHECK OPEN: check_floorplan.utilization                    (21.0% without spares)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   spare check: PASS
   spare check: fails as it must on the layout without_packer
   spare check: fails as it must on the layout without_lane1_taps
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: Verdict: EQUIVALENT
   HANDOFF CHECK PASS
   revision
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_crc.utilization    (22.3% without spares)
   SCAN SHIFT PASS: 8 chains, 4312 flops, every pattern out after exactly its chain's length
   spare check: PASS
   spare check: fails as it must on the layout without_packer
   spare check: fails as it must on the layout without_lane1_taps
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: Verdict: EQUIVALENT
   HANDOFF CHECK PASS
   speed grade
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_fast.utilization   (21.3% without spares)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   spare check: PASS
   spare check: fails as it must on the layout without_packer
   spare check: fails as it must on the layout without_lane1_taps
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: Verdict: EQUIVALENT
   HANDOFF CHECK PASS
   FLOORPLAN COMPARISON PASS
   FLOORPLAN COMPARISON PASS
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   dry runs (sixteen checks each)
   mianus_rans lane_round                     16 PASS   setup +1.246 ns
   mianus_rans decoder_register               16 PASS   setup +0.286 ns
   mianus_rans packer_busy                    16 PASS   setup +0.312 ns (second mapping)
   mianus_rans set_register                   16 PASS   setup +1.230 ns
   mianus_rans lane_gated_register            15 PASS   OPEN  clocks  14 of 16 items passed
   mianus_rans_crc decoder_register           16 PASS   setup +1.178 ns
   mianus_rans_fast lane_round                16 PASS   setup +0.288 ns
   mianus_rans lane_round_then_packer_busy    16 PASS   setup +0.015 ns (third mapping)
   eco_patch: stopped: no free inverter spare within 190 um of patch gate _26797_/112 at (1872, 37) um in region packer, the nearest is 199 um away
   metal-eco-stop: packer_data_invert stops with 'stopped: no free', as it must
   eco_patch: stopped: new register u_input_fifo.last_taken$_SDFF_PP0_ is clocked by parser_clk, and no spare lies in the FIFO's write domain
   metal-eco-stop: fifo_write_register stops with 'no spare lies in the FIFO.s write domain', as it must

Release 1.3
-----------

A fresh clone of commit ``6256ae2``, with its own empty ``build/``, ran ``make signoff`` in
81 minutes 9 seconds: synthesis to GDS for all three levels with their spare cells, the own checks
of each (the spare check and its failing case included), each level's hand-off views with its
spare map, the floorplan comparisons, the whole sign-off run of each level, and then the five
metal-only dry runs with their sixteen checks each and the stop on too few spares. All three
levels ended in SIGNOFF PASS with every recorded figure repeated (``record`` 19 of 19 at each
level), so the power goals held as well. The three final DEFs, and the five dry runs' final DEFs,
are byte for byte those of the runs in the records of the spare cells and of the dry runs. Each dry
run passed fifteen checks and left electrical open, as ``signoff/pending`` lists it. ``lock``
printed N/A, because the clone had no locked folder beside it. ``make signoff`` exited 0. A second
fresh clone ran ``.ci/run`` with an empty ``HOME`` at the same time: 32 passed, 0 failed, in 10
minutes 52 seconds.

.. code-block:: text

   base
   FLOORPLAN CHECK OPEN: check_floorplan.utilization                    (21.1% without spares)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   spare check: PASS
   spare check: fails as it must without the packer's spares
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   revision
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_crc.utilization    (22.3% without spares)
   SCAN SHIFT PASS: 8 chains, 4312 flops, every pattern out after exactly its chain's length
   spare check: PASS
   spare check: fails as it must without the packer's spares
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   speed grade
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_fast.utilization   (21.1% without spares)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   spare check: PASS
   spare check: fails as it must without the packer's spares
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   FLOORPLAN COMPARISON PASS
   FLOORPLAN COMPARISON PASS
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: lock, rebuilt, levels, faults
   dry runs (each: 15 checks PASS)
   mianus_rans lane_round OPEN  electrical   17 of 19 items passed   setup +1.128 ns
   mianus_rans decoder_register OPEN  electrical   17 of 19 items passed   setup +0.601 ns
   mianus_rans packer_busy OPEN  electrical   17 of 19 items passed   setup +0.576 ns
   mianus_rans_crc decoder_register OPEN  electrical   17 of 19 items passed   setup +1.255 ns
   mianus_rans_fast lane_round OPEN  electrical   17 of 19 items passed   setup +0.241 ns
   eco_patch: stopped: no free inverter spare within 190 um of patch gate _17986_/4 at (1783, 15) um in region packer, the nearest is 217 um away
   metal-eco-stop: packer_data_invert stops for want of spares, as it must

Release 1.2
-----------

A fresh clone of commit ``9b10011``, with its own empty ``build/``, ran ``make signoff`` in
56 minutes 16 seconds: synthesis to GDS for all three levels, the own checks of each (the SRAM clock
check included), each level's hand-off views, the floorplan comparisons, then the whole sign-off
run of each level. All three ended in SIGNOFF PASS with every recorded figure repeated
(``record`` 19 of 19 at each level), so the power goals held as well. The three final DEFs are
byte for byte those of the whole runs of ``150544f`` (run record of the whole runs with the SRAM
clock gates), so the flow repeats exactly. ``lock`` printed N/A, because the clone had no locked
folder beside it. ``make signoff`` exited 0. A second fresh clone ran ``.ci/run`` with an empty
``HOME`` at the same time: 28 passed, 0 failed, in 10 minutes 9 seconds.

.. code-block:: text

   base
   FLOORPLAN CHECK OPEN: check_floorplan.utilization                    (21.0%)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   revision
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_crc.utilization    (22.1%)
   SCAN SHIFT PASS: 8 chains, 4312 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   speed grade
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_fast.utilization   (21.1%)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   SRAM CLOCK PASS
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   FLOORPLAN COMPARISON PASS
   FLOORPLAN COMPARISON PASS
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: lock, rebuilt, levels, faults

Release 1.1
-----------

A fresh clone of commit ``84ee97b``, with its own empty ``build/``, ran ``make signoff`` in
51 minutes 49 seconds: synthesis to GDS for all three levels, the own checks of each, each
level's hand-off views, the floorplan comparisons of the revision and the speed grade with the
base, then the whole sign-off run of each level. All three ended in SIGNOFF PASS, and every
figure equalled the recorded whole runs (``record`` 19 of 19 at each level). The three final
DEFs are byte for byte those of the recorded runs, so the flow repeats exactly. ``lock`` printed
N/A, because the clone had no locked folder beside it. ``make signoff`` exited 0. A second fresh
clone ran ``.ci/run`` with an empty ``HOME`` at the same time: 25 passed, 0 failed, in 8 minutes
16 seconds.

.. code-block:: text

   base
   FLOORPLAN CHECK OPEN: check_floorplan.utilization                    (21.5%)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   revision
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_crc.utilization    (22.4%)
   SCAN SHIFT PASS: 8 chains, 4312 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   speed grade
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_fast.utilization   (21.4%)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   equivalence: proved (make equivalence)
   HANDOFF CHECK PASS
   FLOORPLAN COMPARISON PASS
   FLOORPLAN COMPARISON PASS
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``mianus_rans``
     - SIGNOFF PASS (29)
     - floorplan check open on utilization only; scan flush, four-state, clock report with the
       SRAM input edge, equivalence and hand-off pass
   * - ``mianus_rans_crc``
     - SIGNOFF PASS (30, ``frozen`` included)
     - the same, and the floorplan comparison against the base passes
   * - ``mianus_rans_fast``
     - SIGNOFF PASS (30, ``frozen`` included), at 10.0 ns
     - the same, and the floorplan comparison against the base passes

No level is signed off as a whole, since each keeps its utilization item open in
``signoff/pending``.

Release 1.0
-----------

A fresh clone of ``959abc2`` ran ``make signoff`` for the base and the revision in 34 minutes
36 seconds. Both ended in SIGNOFF PASS with ``record`` 19 of 19, the floorplan check open on
utilization only (18.1% and 19.0%), and every other own check passing.
