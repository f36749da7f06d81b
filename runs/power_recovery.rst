Power recovery
==============

Release 1.1 drew 79.05 mW on the workload in the base, 80.45 mW in the revision and 94.46 mW in
the speed grade (whole sign-off runs of ``fbe060d`` and ``7905ae5``). We split each figure by
group with ``scripts/power_groups.py``, which reads a sign-off run's ``power/instances.tsv`` and
``report.json``. Sign-off adds the full-load budget to each macro, and the rest of the SRAMs'
figure is the view's own. Registers include their clock pins.

.. list-table::
   :header-rows: 1

   * - group, mW
     - base 1.1
     - base 1.2
     - revision 1.1
     - revision 1.2
     - grade 1.1
     - grade 1.2
   * - SRAM full-load budget
     - 48.000
     - 48.000
     - 48.000
     - 48.000
     - 57.600
     - 57.600
   * - SRAM macros, the view's own
     - 18.601
     - 6.169
     - 18.608
     - 6.099
     - 22.296
     - 7.372
   * - clock tree buffers
     - 4.387
     - 3.701
     - 4.332
     - 4.071
     - 5.276
     - 4.774
   * - registers of the input FIFO
     - 1.814
     - 0.201
     - 1.815
     - 0.201
     - 1.833
     - 0.220
   * - registers of the output packer
     - 1.725
     - 1.725
     - 1.724
     - 1.722
     - 2.069
     - 2.068
   * - unnamed logic and repair buffers
     - 1.477
     - 1.457
     - 2.081
     - 2.240
     - 1.716
     - 1.785
   * - registers of the lanes
     - 1.115
     - 1.117
     - 1.133
     - 1.131
     - 1.339
     - 1.338
   * - registers of the packet decoder
     - 0.842
     - 0.843
     - 1.274
     - 1.273
     - 1.011
     - 1.011
   * - registers of the refill unit, rebuild engine, sequencer, resets and CRC
     - 0.716
     - 0.715
     - 0.971
     - 0.968
     - 0.859
     - 0.856
   * - SRAM clock buffers and repeaters
     - 0.158
     - 0.169
     - 0.276
     - 0.366
     - 0.200
     - 0.171
   * - register clock gates
     - 0.109
     - 0.144
     - 0.124
     - 0.153
     - 0.134
     - 0.163
   * - SRAM clock gates
     - none
     - 0.040
     - none
     - 0.040
     - none
     - 0.049
   * - SRAM input buffers
     - 0.107
     - 0.110
     - 0.108
     - 0.109
     - 0.129
     - 0.136
   * - total (sign-off ``power_mw``)
     - 79.051
     - 64.390
     - 80.446
     - 66.374
     - 94.460
     - 77.543
   * - internal, switching, leakage
     - 26.785, 4.124, 0.142
     - 12.608, 3.639, 0.142
     - 27.530, 4.774, 0.142
     - 13.623, 4.608, 0.142
     - 31.894, 4.824, 0.142
     - 15.231, 4.570, 0.142
   * - clock, sequential, combinational
     - 4.570, 6.212, 1.668
     - 3.967, 4.599, 1.654
     - 4.501, 6.917, 2.420
     - 4.467, 5.296, 2.513
     - 5.408, 7.110, 2.046
     - 5.060, 5.493, 2.018
   * - macro (budget included)
     - 66.601
     - 54.169
     - 66.608
     - 54.099
     - 79.896
     - 64.972

Cause
-----

The view gives ``clk0`` 13.808 pJ of internal energy on each edge, rising and falling, under every
combination of ``csb0`` and ``web0``, so each macro drew 2.301 mW at 83.3 MHz (2.762 mW at
100 MHz) whether the lane used it or not. That was more than all standard cells together. The
input FIFO's 544 storage flops came next among the registers: each took every parser_clk edge and
held its value through a load mux, while the workload writes only 1,560 words in about 21,600
parser_clk cycles.

Fix
---

Each bank's clock now comes from a clock gate enabled by its select and closed in scan shift
(``e9a4153``), and each FIFO entry has a gate on its write. The clock tree hangs the gates, not
the macro pins, on each lane's SRAM clock net (``a4ef00e``) and places each gate at its macro's
clock pin (``150544f``). ``make sram-clock`` counts 4,704 slot-bank and 10,896 frequency-bank
pulses a lane in 24,022 cycles, each against as many selects, so the macros' clock energy should
fall to 32.5% (18.41 to 5.98 mW at 12.0 ns, 22.09 to 7.18 mW at 10.0 ns).

Runs
----

- The first base layout with the gates (working tree before ``e9a4153``) gave 64.40 mW, setup
  +0.813 ns and hold +0.083 ns by sign-off's slack check. The review of the change then showed
  that the FIFO written from 16 processes read as a memory of 16 write clocks in the RTL reader
  of the equivalence check. Each entry became a register of its own before the commit.
- The revision's first layout with the gates missed the transition limit at two macro clock
  pins after every ECO round: ``g_lane[0].u_lane.u_slot_bank.u_macro/clk0`` at 0.67 ns and
  ``g_lane[3].u_lane.u_frequency_bank.u_macro/clk0`` at 0.64 ns, against 0.50 ns. Its lanes are
  not fenced, and the placer had put those gates 330 to 400 um from their macros, where repair
  does not reach a clock net. With each gate placed at its pin (``150544f``) the revision's ECO
  closed in one round with 12% of the slew limit to spare.
- The revision with the base's data-flow placement (the fences of the base on the revision's
  RTL, on the flow of ``e9a4153``) reached global routing with 31 tracks of overflow, 29 of them
  on met2, in 27 gcells between x = 1,800 and 2,000 um and y = 200 and 262 um, the foot of the
  centre column under the macro row. The revision keeps the placer's own placement. This is the
  same place that overflowed on the flow of release 1.0, so the north-row caps and the routing
  without timing order did not change it.

.. list-table::
   :header-rows: 1

   * - level, layout of ``150544f``
     - power
     - goal
     - setup, func, ss
     - hold, ff
   * - base
     - 64.39 mW
     - 67.2 mW
     - +1.416 ns
     - +0.092 ns
   * - revision
     - 66.37 mW
     - 68.4 mW
     - +0.957 ns
     - +0.089 ns
   * - speed grade
     - 77.54 mW
     - 80.3 mW
     - +0.342 ns
     - +0.107 ns

The macros' own share fell by 12.43, 12.51 and 14.92 mW, within 0.1 mW of the estimate at each
level. The FIFO's registers fell by 1.6 mW and the clock tree by 0.3 to 0.7 mW, since the parser
tree now drives 16 gates and 33 flops in place of 577 flops. The gates cost 0.04 to 0.05 mW.
Setup fell by 0.08 to 0.10 ns at every level, but not on the SRAM paths. The speed grade's worst
path is now P4's table word to ``frequency`` in lane 0 (+0.342 ns), a path between registers, and
no path into or out of a macro is among the five worst core_clk paths of its sign-off report, so
the P2 path from slot data to the frequency bank's address has more than +0.495 ns (+0.494 ns in
release 1.1).

Not done: the output packer's registers (1.7 mW) and the packet decoder's shadow configuration
(0.8 mW) still load through enables on every edge. The format revision's patch rewrites both
units, so they are left for a release that can change the patch too. Every SRAM figure rests on
the typical view and the sign-off budget and is an estimate.
