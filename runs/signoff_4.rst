Whole sign-off runs after the speed grade
=========================================

The 0.5 ns transition limit, the SRAM pin buffers and clock repeaters, the north-row caps, the
global routing without timing order and the repeated ECO rounds changed every level's layout,
so the base and the revision were closed again at 12.0 ns, from the same RTL. The base ran on
the layout of ``fbe060d`` and the revision on that of ``7905ae5``, whose change (the revision's
SRAM clock repeater chain) leaves the base's and the grade's layouts as they were, since they
need no repeater on the wire. Both runs used ``--record``.

.. code-block:: text

   SIGNOFF PASS mianus_rans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, third run (``4b41dc6``)
     - base, this run
     - revision, first run (``4b41dc6``)
     - revision, this run
   * - setup, func, ss_100C_1v60
     - +1.407 ns
     - +1.494 ns
     - +1.260 ns
     - +1.037 ns
   * - setup, shift, ss_100C_1v60
     - +3.941 ns
     - +3.968 ns
     - +4.299 ns
     - +4.313 ns
   * - hold, ff_n40C_1v95
     - +0.134 ns
     - +0.120 ns
     - +0.127 ns
     - +0.123 ns
   * - clock skew, latency, slew at typical, port skew
     - 0.225 ns, 3.32 ns, 112 ps, 113 ps
     - 0.183 ns, 3.24 ns, 138 ps, 109 ps
     - 0.201 ns, 2.85 ns, 134 ps, 100 ps
     - 0.183 ns, 2.68 ns, 134 ps, 74 ps
   * - cell area, cells placed
     - 230,351 um2, 21,773
     - 278,407 um2, 28,135
     - 243,931 um2, 21,935
     - 290,942 um2, 28,629
   * - wire length
     - 1,550,589 um
     - 1,625,209 um
     - 1,448,437 um
     - 1,455,360 um
   * - power on the workload, IR drop
     - 78.6 mW, 2.15%
     - 79.1 mW, 2.19%
     - 79.9 mW, 2.25%
     - 80.4 mW, 2.26%
   * - excepted endpoints
     - 7,688
     - 7,690
     - 2,724
     - 2,720
   * - mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path of both levels is now a frequency bank's read data back into its own data
input (``din0[15]``) in the half cycle after the falling edge: lane 0's in the base (+1.494 ns),
lane 3's in the revision (+1.037 ns). The revision's lanes are placed in the middle of the strip,
so lane 3's path runs out to its macros and back, and its clock now passes a repeater on the
wire. We did not split the 0.22 ns lost against its first run further. Clock-pin slew at typical rose from 112 ps to 138 ps in the base, within
the 150 ps limit, because the tree now drives the larger cells of the 0.5 ns limit.

The own checks passed on both layouts, utilization aside (21.5% and 22.4%, listed), and so did
both hand-offs (HANDOFF CHECK PASS) and the floorplan comparisons with the base. The first try
of the revision's own checks, on the layout before ``7905ae5``, failed in equivalence on lane 0's
SRAM clock net with two drivers (run record of the speed grade).
