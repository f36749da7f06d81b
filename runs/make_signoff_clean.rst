make signoff from a clean checkout
==================================

A fresh clone of commit ``959abc2``, with its own empty ``build/``, ran ``make signoff`` in
34 minutes 36 seconds: synthesis to GDS for both levels, the own checks of each, both levels'
hand-off views, the floorplan comparison, then the whole sign-off run of each level. Both ended
in SIGNOFF PASS, and every figure equalled the recorded whole runs (``record`` 19 of 19 at each
level), so the flow repeats exactly. ``lock`` printed N/A, because the clone had no locked folder
beside it. ``make signoff`` exited 0.

.. code-block:: text

   base
   FLOORPLAN CHECK OPEN: check_floorplan.utilization           (18.1%)
   SCAN SHIFT PASS: 8 chains, 3997 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   Verdict: EQUIVALENT (exit 0)
   HANDOFF CHECK PASS
   revision
   FLOORPLAN CHECK OPEN: check_floorplan_mianus_rans_crc.utilization   (19.0%)
   SCAN SHIFT PASS: 8 chains, 4312 flops, every pattern out after exactly its chain's length
   PASS  segments (four-state)
   Verdict: EQUIVALENT (exit 0)
   HANDOFF CHECK PASS
   FLOORPLAN COMPARISON PASS
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 110 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - own checks
   * - ``mianus_rans``
     - SIGNOFF PASS (29)
     - floorplan check open on utilization only; scan flush, four-state, clock report,
       equivalence and hand-off pass
   * - ``mianus_rans_crc``
     - SIGNOFF PASS (30, ``frozen`` included)
     - the same, and the floorplan comparison against the base passes

Neither level is signed off as a whole, since each keeps its utilization item open in
``signoff/pending``. The doc-only commits after ``959abc2`` change no built file.
