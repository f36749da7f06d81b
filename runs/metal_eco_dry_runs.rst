Metal-only dry runs
===================

Release 1.10
------------

The revision's register change stopped at the patch's self-check in release 1.9. The cause was a
substitution that held on every one of the 65,536 search patterns: the loads of ``_01603_`` and
``_16637_`` took the new net ``_02564_``, which differs from the right value on one pattern of the
check's 65,536 (``u_packet_decoder.shadow_alphabet_last[1]`` and four more endpoints). With the
search's seed 2 the script took another substitution and passed. The script now hands the
failing patterns of a self-check to the search and runs it again, at most three times, each
check on a fresh seed. Here one pattern joined the search, which then took the loads of
``_01602_`` onto ``_03058_`` and passed its check::

    self-check: 5 endpoints of the edited netlist differ from the new netlist: u_packet_decoder.shadow_alphabet_last[1] D, ...; the search runs again with 1 of the failing patterns
    netlists: routed 31918 cells, new 19752 cells, 65537 patterns (1 from failed self-checks), 7.4 s
      substitution: the loads of _01602_ (5) take new net _03058_
    self-check: the edited netlist agrees with the new one at all 5365 endpoints on 65536 other patterns

``--check-rounds 0`` stops as before on the same change, and the copy of the script with a nand2
decomposed as a nor2 still stops after the three more rounds on the base's lane round change.

``make metal-eco-runs`` of ``5157dee`` then ran in the working build on the layouts of
``622817f``, which the clean checkout of this release rebuilt byte for byte (`make signoff from a
clean checkout <make_signoff_clean.rst>`_). The seven other dry runs gave release 1.9's figures
again.

.. list-table::
   :header-rows: 1

   * - dry run
     - checks passed of 16, setup at ss
   * - lane round, base
     - 16, +1.270 ns
   * - register, base
     - 16, +0.437 ns
   * - packer, base
     - 16, +1.270 ns
   * - set register, base
     - 16, +0.791 ns
   * - gated-clock register, base
     - 16, +1.270 ns
   * - packer after lane round, base
     - 16, +0.475 ns
   * - lane round, speed grade
     - 16, +0.383 ns
   * - register, revision
     - 15, -0.362 ns (27 endpoints), listed in ``signoff/pending``

The revision's register change now runs to its end and misses setup. Its worst path runs from
the FIFO's read pointer through the header decision into the revision's check registers::

    fail setup/func/ss_100C_1v60: -0.36196 ns (at least 0), u_input_fifo.read_pointer[3]$_DFFE_PP_/Q to u_packet_decoder.checks[0][18]$_DFFE_PP_/D; 27 of 9251 endpoints miss, by 5.388 ns in all

The patch puts four spare gates and three spare buffers on it, spread over the centre, refill and
lane 3 tap groups (``spare_lane3_tap15_buffer_1`` to ``spare_centre_tap13_nand2_0``), which add
about 2.7 ns between ``rebuffer5852/Y`` and ``_17824_/A``. The stage's own timing read -0.557 ns
and tried stronger spares within 40 um, 1000 um and at the nearest, with the same miss. The same
change on the base passes at +0.437 ns. The check registers (``checks``) are the revision's own,
so the base has no such path behind the header decision. We did not change the mapping, so the other dry runs stay as they were. A change on
this path of the revision needs more than the spares' metal, and the item stays open.

Current density and crosstalk run one dry run after another, about half an hour each for the
crosstalk check beside other runs. We stopped the loop after the first five dry runs' current
density and four crosstalk checks, to land in time. The revision's register change, the speed
grade's lane round and the packer after the lane round got neither check in this release.

.. list-table::
   :header-rows: 1

   * - dry run
     - current density, worst
     - crosstalk setup / hold, ss, func
     - state-changing / data glitch
   * - lane round, base
     - 69.9%
     - -12.903 / -13.124 ns
     - 99.9% / 121.7%
   * - register, base
     - 70.8%
     - -6.262 / -2.536 ns
     - 100.0% / 121.7%
   * - packer, base
     - 70.5%
     - -12.837 / -3.059 ns
     - 100.0% / 121.7%
   * - set register, base
     - 70.5%
     - -12.904 / -3.133 ns
     - 99.9% / 121.7%
   * - gated-clock register, base
     - 70.0%
     - not run
     - not run

Every crosstalk verdict is OPEN, inside the base's rows of ``signoff/pending``. The base's own
layout reads -12.901 ns in shift and -7.583 ns in func. The lane round, packer and set register
runs keep that shift-mode figure (-12.903 ns for the lane round, with -7.587 ns in func). On the
register change shift passes (+1.632 ns) and func reads -6.262 ns. We did not look into why the
register change loses the whole-cycle arc.

Release 1.9
-----------

Two of the seven changes (``packer_busy``, ``fifo_write_register``) were written again on the
mended RTL with the same function, the others apply as they were. ``make metal-eco-runs`` ran
on the layouts of ``622817f``. It was stopped during its checks, after the machine ran out of
memory with the whole sign-off runs and the crosstalk checks beside it, and the checks that had
not given a verdict were then run again alone with the same command lines, eight at a time.

.. list-table::
   :header-rows: 1

   * - dry run
     - checks passed of 16, setup at ss
   * - lane round, base
     - 16, +1.270 ns
   * - register, base
     - 16, +0.437 ns
   * - packer, base
     - 16, +1.270 ns
   * - set register, base
     - 16, +0.791 ns
   * - gated-clock register, base
     - 16, +1.270 ns
   * - packer after lane round, base
     - 16, +0.475 ns
   * - lane round, speed grade
     - 16, +0.383 ns
   * - register, revision
     - 0: the stage stopped at the patch's self-check, ``5 endpoints of the edited netlist differ
       from the new netlist: u_packet_decoder.shadow_alphabet_last[1] D, ...``, after a
       substitution that gave the loads of ``_01603_`` the new net ``_02564_``. The stage refused
       to route a wrong change, as it must; the fault in the mapping is not found.

Current density, crosstalk and the two stop cases did not run on these dry runs in this release
(CI runs the stop cases on the base: ``eco-stop``, ``eco-stop-clock``).

Release 1.8
-----------

The crosstalk check of release 1.8, with delay changes from waveforms on the worst paths and every
glitch from every neighbour, ran on the routed layout of each of the eight dry runs of release
1.5, three at a time on this machine (``--prune``, 20 to 25 minutes each). Every run ended with a
verdict, and every failing item stands open under its level's rows in ``signoff/pending``. The
packer run's worker pool hung once after another run ran out of memory, and it was run again
alone.

.. list-table::
   :header-rows: 1

   * - dry run
     - setup, ss, func
     - hold, ss, func
     - state-changing glitch, worst (nets over)
     - data glitch, worst (nets over)
   * - lane round, base
     - -2.629 ns
     - -1.441 ns
     - 100.0% (0)
     - 132.3% (90)
   * - register, base
     - -4.437 ns
     - -1.671 ns
     - 99.9% (0)
     - 132.3% (91)
   * - packer, base
     - -4.878 ns
     - -1.562 ns
     - 99.9% (0)
     - 132.3% (91)
   * - set register, base
     - -3.215 ns
     - -1.584 ns
     - 100.0% (0)
     - 132.3% (91)
   * - gated-clock register, base
     - -2.621 ns
     - -1.422 ns
     - 99.9% (0)
     - 132.3% (91)
   * - packer after lane round, base
     - -3.838 ns
     - -1.452 ns
     - 100.0% (0)
     - 132.3% (90)
   * - register, revision
     - -17.723 ns (one arc a whole cycle)
     - -1.006 ns
     - 106.3% (2)
     - 127.1% (61)
   * - lane round, speed grade
     - -6.450 ns
     - -2.748 ns (-40.244 ns at tt in shift)
     - 99.9% (0)
     - 146.9% (85)

The register and packer changes read worst on the base, as in release 1.7.

Release 1.7
-----------

The crosstalk analysis of release 1.7 ran on the routed layout of each of the eight dry runs of
release 1.5, two at a time on this machine (``--prune``, 11 to 15 minutes each). Every run ended
with a verdict, and every item stands open under its level's rows in ``signoff/pending``. No run
could not be judged.

.. list-table::
   :header-rows: 1

   * - dry run
     - setup, ss, func
     - hold, ss, func
     - state-changing glitch, worst (nets over)
     - data glitch, worst (nets over)
   * - lane round, base
     - -2.481 ns
     - -1.580 ns
     - 358.3% (159)
     - 949.0% (5,052)
   * - register, base
     - -4.241 ns
     - -1.556 ns
     - 371.3% (162)
     - 948.9% (5,045)
   * - packer, base
     - -4.614 ns
     - -1.449 ns
     - 374.8% (160)
     - 948.9% (5,044)
   * - set register, base
     - -2.730 ns
     - -1.551 ns
     - 360.8% (160)
     - 948.9% (5,043)
   * - gated-clock register, base
     - -2.478 ns
     - -1.550 ns
     - 358.3% (159)
     - 949.0% (5,047)
   * - register, revision
     - -2.998 ns
     - -1.374 ns
     - 504.6% (170)
     - 806.8% (4,481)
   * - lane round, speed grade
     - -4.986 ns
     - -2.207 ns
     - 388.2% (152)
     - 987.7% (5,219)
   * - packer after lane round, base
     - -3.829 ns
     - -1.590 ns
     - 358.9% (159)
     - 949.0% (5,062)

The register and packer changes read worse for setup than their release layouts (-2.478 ns on
the base), since their new wires to spares are long and cross the tree. The glitch figures
follow the release layouts'.

Release 1.5
-----------

The same eight dry runs and two stops ran on the layouts with the strap crossings' stubs, with the
current density check on each dry run's layout (specification, section Power grid and current
density). A net that the change made or rewired was never run by the workload, so the check takes
it at one transition every 10 ns at least. Each run needed one mapping.

.. list-table::
   :header-rows: 1

   * - dry run
     - setup at ss (sign-off)
     - worst transition on touched nets
     - checks passed of 16
     - nets taken at 1e8/s
     - current density, worst piece
   * - lane round, base
     - +1.347 ns
     - 0.426 ns
     - 16
     - 56
     - 68.2% (via4, VSS)
   * - register, base
     - +1.074 ns
     - 0.456 ns
     - 16
     - 28
     - 68.2% (via4, VSS)
   * - packer, base
     - +0.822 ns
     - 0.408 ns
     - 16
     - 27
     - 68.2% (via4, VSS)
   * - set register, base
     - +1.346 ns
     - 0.436 ns
     - 16
     - 30
     - 68.2% (via4, VSS)
   * - gated-clock register, base
     - +1.348 ns
     - 0.465 ns
     - 16
     - 57
     - 68.2% (via4, VSS)
   * - register, revision
     - +1.031 ns
     - 0.399 ns
     - 16
     - 14
     - 65.4% (via4, VDD)
   * - lane round, speed grade
     - +0.075 ns
     - 0.450 ns
     - 16
     - 86
     - 83.5% (met2 RMS, ``clknet_1_0_0_core_clk``)
   * - packer after lane round, base
     - +1.315 ns
     - 0.430 ns
     - 16
     - 84
     - 68.2% (via4, VSS)

The worst supply piece of a dry run is the level's own, since a metal change leaves the grid as it
was, and no net that a change made came near its limits. The gated-clock register, which missed
clock slew at typical in release 1.4 (151.93 ps against 150 ps), passes on these layouts: lane 3's
prime tree now has leaf nets, and the spare flop joins one 48 um from its nearest pin::

    clock: spare_lane3_1_flop_0 joins leaf net clknet_leaf_1__00546_ of the _00546_ tree, 48 um from its nearest pin
    pass slew/func/tt_025C_1v80 117.68 ps (at most 150), spare_lane0_4_flop_0/CLK; 0 of 4001 pins over

Its row left ``signoff/pending``. Both stops stopped as they must::

    eco_patch: stopped: no free inverter spare within 190 um of patch gate _26797_/112 at (1875, 37) um in region packer, the nearest is 191 um away
    eco_patch: stopped: new register u_input_fifo.last_taken$_SDFF_PP0_ is clocked by parser_clk, and no spare lies in the FIFO's write domain

Once a check has run, its folder keeps its reports and logs, and the parasitics check's slow
extraction stays until the current density check has read it. Each run's folder then keeps its
reports, logs and final DEF. The eight runs took 0.6 GB when done, against 30 GB of check folders
in release 1.4.

Release 1.4
-----------

Seven RTL changes in ``tests/cases/eco/`` test the metal-only stage (specification, section Spare
cells), now on layouts with tap groups. We ran the release 1.3 changes on the same levels, two new
registers on the base (``set_register``, a flag that resets to 1, and ``lane_gated_register``, a
register on each lane's gated prime clock), and the packer change as a second change on the base's
lane-change layout, each with ``make metal-eco`` and sign-off's sixteen checks, from the clean
checkout of ``4f57f12`` that ``make signoff`` ran (run record of make signoff from a clean
checkout). The packer change that needs 32 XOR gates and a register on parser_clk stop the stage.

.. list-table::
   :header-rows: 1

   * - dry run
     - patch gates
     - spares used, cluster / tap
     - buffers at the patch / by the repairs
     - mappings
     - held nets routed again
     - setup at ss (sign-off)
     - worst transition on touched nets
     - checks passed of 16
   * - lane round, base
     - 14
     - 5 / 16
     - 7 / 1
     - 1
     - 5
     - +1.246 ns
     - 0.471 ns
     - 16
   * - decoder register, base
     - 7 and a flop
     - 3 / 8
     - 4 / 2
     - 1
     - 0
     - +0.286 ns
     - 0.460 ns
     - 16
   * - packer busy, base
     - 7
     - 4 / 6
     - 3 / 1
     - 2
     - 0
     - +0.312 ns
     - 0.395 ns
     - 16
   * - set register, base
     - 7 and a set flop
     - 4 / 8
     - 5 / 1
     - 1
     - 1
     - +1.230 ns
     - 0.452 ns
     - 16
   * - gated-clock register, base
     - 18 and 4 flops
     - 10 / 11
     - 3 / 1
     - 1
     - 1
     - +1.232 ns
     - 0.452 ns
     - 15, clocks open
   * - decoder register, revision
     - 12 and a flop
     - 4 / 19
     - 11 / 0
     - 1
     - 8
     - +1.178 ns
     - 0.469 ns
     - 16
   * - lane round, speed grade
     - 16
     - 9 / 15
     - 8 / 3
     - 1
     - 5
     - +0.288 ns at 10.0 ns
     - 0.401 ns
     - 16
   * - packer busy after lane round, base
     - 7
     - 2 / 9
     - 4 / 0
     - 3
     - 0
     - +0.015 ns
     - 0.429 ns
     - 16
   * - packer data, base
     - stopped
     - ``no free inverter spare within 190 um of patch gate _26797_/112 ... in region packer, the
       nearest is 199 um away``
     -
     -
     -
     -
     -
     -
   * - register on parser_clk, base
     - stopped
     - ``new register u_input_fifo.last_taken ... is clocked by parser_clk, and no spare lies in
       the FIFO's write domain``
     -
     -
     -
     -
     -
     -

Against release 1.3 on the same changes and levels:

.. list-table::
   :header-rows: 1

   * - dry run
     - pins over 0.5 ns, 1.3 / 1.4
     - worst transition, 1.3 / 1.4
     - setup at ss, 1.3 / 1.4
     - spares used, 1.3 / 1.4
     - held nets routed again, 1.3 / 1.4
   * - lane round, base
     - 9 / 0
     - 0.747 / 0.471 ns
     - +1.128 / +1.246 ns
     - 14 / 21
     - 2 / 5
   * - decoder register, base
     - 15 / 0
     - 0.650 / 0.460 ns
     - +0.601 / +0.286 ns
     - 7 / 11
     - 2 / 0
   * - packer busy, base
     - 16 / 0
     - 0.651 / 0.395 ns
     - +0.576 / +0.312 ns
     - 7 / 10
     - 1 / 0
   * - decoder register, revision
     - 10 / 0
     - 0.704 / 0.469 ns
     - +1.255 / +1.178 ns
     - 12 / 23
     - 3 / 8
   * - lane round, speed grade
     - 12 / 0
     - 0.715 / 0.401 ns
     - +0.241 / +0.288 ns at 10.0 ns
     - 13 / 24
     - 92 / 5

The transitions are the stage's own extraction; sign-off's electrical check read every pin of
every dry run within 0.5 ns. The tap buffers did what the spares were placed for: every net whose
small driver got new wire now has a buf_2 beside the driver, and no repair round ended over a
limit. The price is setup. A three-gate patch that hops between regions picks up a buffer at each
hop, and the base's register change first came out at -0.515 ns at sign-off with a nine-spare
chain, before the patch weighed stronger spares only near the nearest one (+0.286 ns). The packer
change went the other way (-0.052 ns with that rule, +0.312 ns with every spare weighed), and the
second change closed only with the nearest spare always taken (-0.230, -0.092 and +0.015 ns for
the three mappings), so the stage now maps again in that order when the routed change misses
setup, and the last mapping stands.

The held nets routed again are those beside a violation that the route of a touched net left,
mostly a tap group's tie net running past the used spare. The grade's lane change no longer
releases 91 nets round a shut-in pin, because the stage now releases only nets that block a
pin's access.

The gated-clock register misses the clock slew limit at the typical corner: 151.93 ps against
150 ps at ``spare_lane3_1_flop_0/CLK`` and the other 33 pins of ``clknet_0__00546_``, the one net
of lane 3's prime tree, which the spare flop joins 61 um from its nearest pin. Taking the leaf by
its nearest pin (119 to 61 um), leaving out trunks, and choosing the spare flop by its distance to
the tree did not change it, since lane 3's cluster flop is the nearest. It stands in
``signoff/pending``. A spare clock buffer, or a spare flop beside each gated tree, would close it.

After each run, ``make check-spares`` on its layout gives the reaches that a further change would
see (specification, section After one change): tap inverter, nand2 and nor2 51 to 66 um, tap
buffers 44 to 45 um after every run, the second change included, and cluster spares within
190 um except after the grade's lane change (XOR 210 um, buffer 191 um).

Release 1.3
-----------

Four RTL changes in ``tests/cases/eco/`` test the metal-only stage (specification, section Spare
cells). We ran each on the base, the register change also on the revision and the lane change also
on the grade, each from that level's layout of ``7cb2920``, with ``make metal-eco`` and then
``make metal-eco-signoff``. The packer change that needs 32 XOR gates stops the stage. No level,
release or view is made from these layouts.

.. list-table::
   :header-rows: 1

   * - dry run
     - changed endpoints
     - patch (new netlist)
     - spare gates used
     - farthest spare from its pins
     - held nets routed again
     - repairs with spares
     - setup at ss (level's worst)
     - transition at ss
   * - lane round, base
     - 4 (``x_prime[0]`` of each lane)
     - 8 gates
     - 14: inverter 6, nand2 4, xor2 4, in all four lanes
     - 87.0 um
     - 2 (beside open spare outputs)
     - 2 spare buffers
     - +1.128 ns (release +1.394)
     - 9 pins over, worst 0.747 ns
   * - decoder register, base
     - 12 and one new register
     - 3 gates and a flop
     - 7: inverter 2, nand2 2, nor2 2, flop 1
     - 76.5 um
     - 2
     - 3 spare buffers
     - +0.601 ns
     - 15 pins over, worst 0.650 ns
   * - packer busy, base
     - 12
     - 3 gates
     - 7: nand2 3, inverter 2, nor2 2
     - 85.2 um
     - 1
     - 2 buffers of the nets, 2 spare buffers
     - +0.576 ns
     - 16 pins over, worst 0.651 ns
   * - decoder register, revision
     - 12 and one new register
     - 5 gates and a flop
     - 12: nor2 5, inverter 3, nand2 3, flop 1
     - 121.5 um
     - 3
     - 7 spare buffers
     - +1.255 ns (release +1.253)
     - 10 pins over, worst 0.704 ns
   * - lane round, speed grade
     - 4
     - 8 gates
     - 13: inverter 5, nand2 4, xor2 4
     - 80.4 um
     - 92 (91 beside a shut-in spare pin)
     - 3 spare buffers
     - +0.241 ns at 10.0 ns (release +0.251)
     - 12 pins over, worst 0.715 ns
   * - packer data, base
     - 32
     - 140 gates
     - stopped
     - no free inverter within 190 um of gate ``_17986_`` in region packer (nearest 217 um)
     -
     -
     -
     -

Each stage took about a minute: synthesis 4 s, the patch 8 to 10 s, the edit under a second, two
or three rounds of routing, splice, extraction and repair 22 to 44 s, the GDS and the proof of the
new netlist against the changed RTL (EQUIVALENT in every dry run). Sign-off's sixteen checks took
about 12 minutes a dry run, most of it DRC.

Every dry run passed frozen (base layers, ports, pins, pin order and outline of the released DEF),
equiv, rtl, structure, placement, routing, antenna, drc, lvs, corners, parasitics, slack, clocks,
constrained and sdc. Sign-off's lines for the base's lane change::

    PASS  frozen       5 of 5 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 14 s
    PASS  rtl          6 of 6 items passed, 36 s
    PASS  drc          3 of 3 items passed, 712 s
    PASS  lvs          10 of 10 items passed, 308 s
    PASS  slack        42 of 42 items passed, 106 s
    FAIL  electrical   17 of 19 items passed, 118 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst spare_lane0_4_inverter_1/A 0.7467 ns (at most 0.5), _21828_/Y 0.7467 ns (at most 0.5)

The lane change on the loop costs the base 0.27 ns of its worst setup slack and leaves +1.128 ns;
on the grade it leaves +0.241 ns at 10.0 ns, so a metal fix of a gate or two on the lanes' round
still closes at both periods.

Cause of the transition misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every dry run misses the 0.5 ns transition limit, which the constraints put on every net because
the timer takes it only on the design (SRAM inputs need it). The patch takes an existing signal
where its driver is, and the driver is often a small gate (an a21boi_1, an inv_1, a flop's Q).
With clusters about 130 um apart, the nearest free spare of the needed function lies 40 to 130 um
from that driver, and an x1 driver reaches 0.5 ns with 40 to 60 um of new wire. The repair puts a
spare buffer on such a net when one stands within half the way to the far load, or moves the spare
onto a buffer that the net already drives. Both helped (the packer change's two buffered taps),
but most small drivers had neither near. An inverter of an existing net is already placed at the
free inverter nearest the driver.

The misses are listed in ``signoff/pending`` with their figures, where sign-off shows them as open.
A metal fix at such a place needs a spare beside the driver. Denser small spares (an inverter
and a nand2 every 50 um or so) or a timer that takes the transition limit on the SRAM pins alone
would close them; neither is in this release.

Other findings
~~~~~~~~~~~~~~

- The post-route rounds of the release flow route a few nets over open spare outputs after the
  met1 keep-outs are gone, so each dry run routed one to three held nets again beside a used
  spare's output. The grade's lane change found no access to ``spare_lane1_2_xor2_0/A`` among the
  held wires, and the stage released the 91 held signal nets beside the used spares' pins and
  routed them with the change. Only wires of nets moved; frozen passed.
- The register change joins the spare flop's clock to a leaf net of core_clk, 66 um from its
  buffer in the base and 25 um in the revision; hold stayed at the level's figure (+0.092 ns).
- The patch is found by simulation on random patterns, which is no proof. Each dry run's new
  netlist was proved equal to its changed RTL by the equivalence check and by sign-off's equiv and
  rtl checks.
