Third whole sign-off run: 4:1 die, data-flow floorplan, SRAM at the library's corner ratio
==========================================================================================

The layout of commit ``4b41dc6`` (the die at 4:1, the lanes fenced at their own banks, the
SRAM's delays scaled by 1.95 at ss_100C_1v60 and 0.55 at ff_n40C_1v95) was run through every
check with ``--record``, which wrote the figures into ``runs/signoff.csv``. The run ended in
SIGNOFF PASS.

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 122 s
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed, 236 s
   PASS  mutants      2 of 2 items passed, 285 s
   PASS  lvs          10 of 10 items passed, 436 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mianus_rans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first run on the 4:1 die (commit ``7529742``, before the floorplan and derate changes were
final) failed two checks, and both were fixed before this one:

.. code-block:: text

   FAIL  sdc     derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check: the derate
                 helps, by 10%; ... -early, ... -late: under 5%
   FAIL  record  listed: 1 figures are not in runs/signoff.csv: die_aspect_ratio
                 setup_slack_ns: 0.53173, recorded as 1.2765

The SDC had set an early derate on the SRAM's check arcs, which shrinks its hold checks, and a
derate of 1.0 at the typical corner, which replaced the 5% on-chip variation there. Both went,
and the record was rewritten by this run.

.. list-table::
   :header-rows: 1

   * - figure
     - second run (f20377b)
     - this run (4b41dc6)
   * - die
     - 3,893.44 x 990.08 um, 3.93:1
     - 3,892.98 x 971.04 um, 4.009:1, 3,780,239 um2
   * - setup slack, func, ss_100C_1v60
     - +1.277 ns
     - +1.407 ns (inside the rebuild engine)
   * - setup slack, shift, ss_100C_1v60
     - +3.516 ns
     - +3.941 ns
   * - hold slack, ff_n40C_1v95
     - +0.110 ns
     - +0.134 ns
   * - clock skew, latency, slew at typical, port skew
     - 0.146 ns, 2.86 ns, 107 ps, 32 ps
     - 0.225 ns, 3.32 ns, 112 ps, 113 ps
   * - wire length
     - 1,352,300 um
     - 1,550,589 um
   * - power, IR drop
     - 79.2 mW, 2.10%
     - 78.6 mW, 2.15% (38.8 mV)
   * - cells at synthesis, placed, cell area
     - 18,538, 21,184, 229,623 um2
     - 18,621, 21,773, 230,351 um2
   * - mutants, coverage
     - 29 of 30, 19 of 20; 98.4%, 98.6%
     - 30 of 30, 19 of 20; 98.4%, 98.6%

Worst paths at ss_100C_1v60 in mode func:

.. code-block:: text

   setup     1.4069 ns  u_packet_decoder.alphabet_last[3]$_DFFE_PP_/Q to u_rebuild.bus_slot_data[24]$_DFF_P_/D
   recovery  6.1892 ns  u_core_reset.stage2$_DFF_PN0_/Q to g_lane[3].u_lane.count_requested$_DFF_PP0_/RESET_B
   removal   0.5640 ns  u_parser_reset.stage2$_DFF_PN0_/Q to u_input_fifo.write_state[1]$_DFFE_PP0P_/RESET_B
   hold/ff   0.1342 ns  g_lane[0].u_lane.total_next[6]$_DFF_P_/Q to g_lane[0].u_lane.totals[12][6]$_DFFE_PP_/SCD

The refill decision, the worst path of the middle floorplan, is no longer among the worst. The
slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - ss_100C_1v60
     - +1.407
     - +0.564 (removal; hold +0.602)
   * - func
     - tt_025C_1v80
     - +3.659
     - +0.266
   * - func
     - ff_n40C_1v95
     - +4.242
     - +0.134
   * - shift
     - ss_100C_1v60
     - +3.941
     - +0.602
   * - shift
     - tt_025C_1v80
     - +7.846
     - +0.266
   * - shift
     - ff_n40C_1v95
     - +9.530
     - +0.134

Notes and what the run leaves unchecked:

- Paths through the SRAMs, power and the drop rest on the typical-only SRAM view, scaled by the
  cell library's ratio, and on 6 mW for each SRAM, so they are estimates.
- Crossings are checked by structure only, and equivalence with ``scan_en`` and ``test_mode`` at 0.
  The chains are flushed by the own checks.
- The survivor is lane 2's symbol register gate held open, which shows only through scan
  (verification plan, section Surviving mutant).
- DRC density was not checked.
