make signoff from a clean checkout
==================================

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
