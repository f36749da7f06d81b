Speed grade at 10.0 ns
======================

We closed the base at 100 MHz (core_clk 10.0 ns at ss_100C_1v60) as the level
``mianus_rans_fast``, on the base's RTL, bench, floorplan and pins. No RTL changed. The runs
below are in order, each on the base's floorplan with its cells taken out (``make fast-gds``,
eight threads).

Placed trial
------------

The first trial was the flow of release 1.0 with only the period set to 10.0 ns (commit
``37fc3a5``), with scan flops, clock gates, 5% OCV and the uncertainties in. ``make
fast-endpoint-classes`` sorted the setup endpoints by kind of path. At placement the clocks are
ideal and no endpoint came within 0.5 ns of failing. After the tree and global routing:

.. code-block:: text

   class                       count   WNS ns    TNS ns  worst path
   ports                           3    0.324     0.000  m_axis_tready -> u_packer.queue_count[1]
   rebuild engine                 23   -0.647    -3.278  u_rebuild.index[0] -> u_rebuild.bus_slot_data[20]
   refill decision                 3    0.433     0.000  u_sequencer.phase[7] -> u_refill.words[2][1]
   lane round                     12    0.223     0.000  g_lane[0].u_lane.table_word[11] -> g_lane[0].u_lane.frequency[10]
   endpoints below 0.5 ns of setup slack at 11_global_route: 41

Ten endpoints failed, all in the rebuild engine: the interval's index register
(``sdfrtp_1``, fanout 9, 1.06 ns clock to output) through an inverter chain and a ``maj3_1``
(1.23 ns) into the slot-word select. The classes for configuration registers, SRAM read data,
SRAM inputs, resets and crossings were empty. Timing repair before the tree had aimed at
placement estimates, and the routed estimate lost about 1 ns. The post-route repair closed it:
routed -0.317 ns, after the ECO +0.128 ns, and sign-off's slack and electrical checks passed on
that layout (``--only slack,electrical``: setup +0.358 ns, hold +0.123 ns).

The first trial's SRAM inputs had edges up to 1.1 ns at ss, where the macro's view allows 0.5 ns
(run record of the SRAM input slew). The limit and the buffers at the macro pins came next, and the same check then gave +0.317 ns and +0.102 ns.

Routing
-------

With the 0.5 ns limit every level had to be routed again, and three faults came up.

- The base overflowed at global routing (GRT-0116, 177% near 1,849, 925 um): the input FIFO
  had spread into the rows between the macro row and the north edge, over lane 1's frequency
  bank. Those rows are now capped at 10% on both sides of the centre column.
- The grade then left one met1 track over on one gcell in the rebuild engine, after 22 of 50
  rounds (GRT-9010: every such gcell still has free tracks). Letting every round run changed
  nothing, a density of 0.60 moved the track to met2, routability-driven placement gave 276
  tracks and a 25% cap on the north rows gave 255. Global routing without timing order
  (``-critical_nets_percentage 0``) routed clean, and the post-route repair made up the slack.
  The revision later showed one such track too, so the flow now lets up to two single tracks on
  separate gcells pass. Detailed routing took them with no violation on both levels.
- The revision, whose lanes are placed in the middle, had 0.74 ns at the outer lanes' SRAM clock
  pins: one ``clkbuf_8`` drove the whole wire from the tree. A repeater between each lane's two
  clock pins and one every 600 um along the wire brought it to 0.24 ns. The first version of
  this joined the second repeater beside the first instead of behind it, which gave lane 0's
  clock net two drivers. ``make crc-own-checks`` caught it: equivalence rejected the netlist
  because ``sram_clock_0`` had two drivers, and ``7905ae5`` fixed it.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - setup, hold (ns)
     - what it showed
   * - grade 1
     - ``da5147b``, one ECO round
     - SIGNOFF FAIL, electrical
     - +0.387, +0.110
     - 18 pins over 0.5 ns at ss, worst 0.895 ns at ``load_slew12849/A``: nets of ECO buffers
       that the router took 544 to 923 um round the crowded rebuild engine for 100 to 140 um of
       distance
   * - grade 2
     - ``514c71d``, three ECO rounds
     - SIGNOFF PASS, 31 checks
     - +0.304, +0.110
     - the ECO now repeats repair, routing and extraction until no limit is broken
   * - grade 3
     - ``fbe060d``
     - SIGNOFF PASS, 30 checks
     - +0.440, +0.110
     - with 10% of each limit in hand, since the fill's extraction took three pins from under
       0.475 ns to 0.52 ns; figures recorded in ``runs/signoff.csv``

The third run's figures (``cells_added`` 27,655 against the frozen floorplan, 0 ports, pins or
macros changed) are those of the README. Its worst setup path is lane 1's table word to the
count address of its frequency bank (P4), +0.440 ns. Power on the workload is 94.5 mW, 79.9 mW
of it in the SRAMs at 7.2 mW each, and the static drop 2.60% (46.8 mV), both estimates.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Not checked here: the grade's own checks ran on the layout of ``fbe060d`` (floorplan, scan
flush of eight chains, clock report, four-state run, equivalence: all pass but utilization,
21.4%, listed). The classes at placement rest on ideal clocks, so they say nothing of the tree.
