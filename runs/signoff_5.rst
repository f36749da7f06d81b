Whole sign-off runs with the SRAM clock gates
=============================================

The SRAM clock gates and the FIFO entry gates changed the RTL of every level, so all three were
rebuilt from synthesis and signed off again on the layouts of ``150544f``, one whole run at a
time with ``--record``. The base's and the revision's runs used the configurations of
``6ee2311``, which still listed the SRAM clock benches as extra benches; ``dcaca0f`` took them out
before the speed grade's run, since the mutant check ran them on a copy of the RTL where they
checked nothing (verification plan, section SRAM clock gates).

.. code-block:: text

   SIGNOFF PASS mianus_rans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.1
     - base, now
     - revision, 1.1
     - revision, now
     - grade, 1.1
     - grade, now
   * - power on the workload
     - 79.05 mW
     - 64.39 mW
     - 80.45 mW
     - 66.37 mW
     - 94.46 mW
     - 77.54 mW
   * - static drop, worst rail
     - 2.19%
     - 1.76%
     - 2.26%
     - 1.81%
     - 2.60%
     - 2.12%
   * - setup, func, ss_100C_1v60
     - +1.494 ns
     - +1.416 ns
     - +1.037 ns
     - +0.957 ns
     - +0.440 ns
     - +0.342 ns
   * - setup, shift, ss_100C_1v60
     - +3.968 ns
     - +3.832 ns
     - +4.313 ns
     - +4.486 ns
     - +1.902 ns
     - +2.607 ns
   * - hold, ff_n40C_1v95
     - +0.120 ns
     - +0.092 ns
     - +0.123 ns
     - +0.089 ns
     - +0.110 ns
     - +0.107 ns
   * - clock skew, latency, slew at typical, port skew
     - 0.183 ns, 3.24 ns, 138 ps, 109 ps
     - 0.299 ns, 3.65 ns, 137 ps, 131 ps
     - 0.183 ns, 2.68 ns, 134 ps, 74 ps
     - 0.185 ns, 2.88 ns, 111 ps, 49 ps
     - 0.294 ns, 3.31 ns, 133 ps, 104 ps
     - 0.351 ns, 3.57 ns, 105 ps, 173 ps
   * - cell area, cells placed
     - 278,407 um2, 28,135
     - 271,956 um2, 27,056
     - 290,942 um2, 28,629
     - 287,462 um2, 28,041
     - 277,635 um2, 28,151
     - 273,406 um2, 27,496
   * - excepted endpoints
     - 7,690
     - 7,690
     - 2,720
     - 2,722
     - 7,694
     - 7,690
   * - mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The core_clk latency at ss rose by 0.2 to 0.4 ns, which we did not trace further. The skew
figure counts the macros' clock pins, which the tree hangs where they arrive no later than their
data registers, up to 0.41 ns before the mean. Hold fell to +0.089 ns at the worst and stays
above zero at every level in both modes. The speed grade's worst setup path is now P4's table word to
``frequency`` in lane 0, between registers (+0.342 ns). The cell area fell by 1.5 to 2.3%,
because the FIFO's 544 load muxes went with its gates.

The own checks passed on all three layouts, utilization aside (21.0%, 22.1% and 21.1%, listed):
floorplan and pins, scan flush through every chain (3,997, 4,312 and 3,997 flops), the four-state
run, equivalence of the final netlist, the clock report (SRAM inputs at most 0.320 ns at ss, no
macro clocked in shift), the SRAM clock check at each level's period, the hand-off views
(HANDOFF CHECK PASS) and the floorplan comparisons with the base.

CI on a fresh clone of ``217d1aa`` ran 25 of 28 steps clean. The placed-design check failed at
each level in shift, on the 352 SRAM pins and 128 table-word flops that the closed gates leave
without a clock. ``4848105`` lets such an endpoint pass only where every macro on its path has
no clock at ``clk0``.
