Metal-only dry runs
===================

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
------------------------------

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
--------------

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
