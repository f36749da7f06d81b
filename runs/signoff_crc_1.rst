First whole sign-off run of the format revision
===============================================

The revision's layout of commit ``4b41dc6`` (``make crc-gds``: the base's RTL and bench with
``eco/rtl.patch`` and ``eco/tb.patch``, built from the base's floorplan with its cells taken out)
was run through every check of ``signoff/mianus_rans_crc.toml`` with ``--record``. The run ended
in SIGNOFF PASS, with the check ``frozen`` against the base's floorplan among its 30 checks.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 300 s
   PASS  lvs          10 of 10 items passed, 432 s
   PASS  drc          3 of 3 items passed, 793 s
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` compared the final layout with ``build/flow/1_floorplan_frozen.def`` (the base's die,
rows, pins, macros and keep-outs): 0 changes of ports, pins, pin order, outline and placement,
with 21,545 cells added. The floorplan comparison of the two final layouts, run by ``make
signoff``, passed too.

.. list-table::
   :header-rows: 1

   * - figure
     - base, third run
     - revision, this run
   * - setup slack, func, ss_100C_1v60
     - +1.407 ns
     - +1.260 ns (lane 3's slot bank read data to its frequency bank's address, P2)
   * - setup slack, shift, ss_100C_1v60
     - +3.941 ns
     - +4.299 ns
   * - hold slack, ff_n40C_1v95
     - +0.134 ns
     - +0.127 ns
   * - clock skew, latency, slew at typical, port skew
     - 0.225 ns, 3.32 ns, 112 ps, 113 ps
     - 0.201 ns, 2.85 ns, 134 ps, 100 ps
   * - wire length
     - 1,550,589 um
     - 1,448,437 um
   * - power on the workload, IR drop
     - 78.6 mW, 2.15%
     - 79.9 mW, 2.25% (40.6 mV)
   * - cells at synthesis, placed, cell area
     - 18,621, 21,773, 230,351 um2
     - 19,246, 21,935, 243,931 um2
   * - throughput, rebuild, block start
     - 0.5126, 281, 541 cycles
     - 0.5123, 282, 546 cycles
   * - coverage, mutants
     - 98.4%, 98.6%; 30 of 30, 19 of 20
     - 98.8%, 99.1%; 30 of 30, 18 of 20

The revision's placement is the placer's own (see the run record of the data-flow floorplan), so
its worst setup path is the P2 half-cycle path between a lane's two banks, as in the base before
the lanes were fenced.

Notes and what the run leaves unchecked:

- Paths through the SRAMs, power and the drop rest on the typical-only SRAM view, scaled by the
  cell library's ratio, and on 6 mW for each SRAM, so they are estimates.
- Two control mutants survive, both clock-gate enables held open, which show only through scan
  (verification plan, section Surviving mutant).
- Utilization is 19.0% against the revision's 46%, an open item of the project's floorplan check.
- DRC density was not checked.
