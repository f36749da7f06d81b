Crosstalk
=========

Sign-off times every net with its coupling grounded, so release 1.6 adds a check of the block's own
(``make check-crosstalk``) and runs it on every level and every metal-only dry run. It extracts the
layout with the kit's max and min rules and every coupling kept, times both modes at the three
corners with each coupling doubled on the late side and absent on the early side, and bounds every
net's glitch with all its neighbours switching at once, against the noise margins of its
receivers (specification, section Signal integrity). The layouts are release 1.5's.

Result
------

The check misses every item at every level. On the base it reads::

    setup func  ss_100C_1v60  worst -0.919 ns, 214 endpoints below zero (-0.302 ns with the shared-clock credit)
    hold  func  ss_100C_1v60  worst -0.655 ns, 148 endpoints below zero
        setup  1 -0.919 ns  u_sequencer.phase[7]$_DFFE_PP0P_/Q -> u_input_fifo.read_pointer[3]$_DFFE_PP_/D
                 most coupled: clknet_0_core_clk 77.7 fF, clknet_2_1_0_core_clk 62.6 fF, net11571 59.5 fF
    OPEN glitches on state-changing nets, worst 265.8% of margin, 181 nets over
    OPEN glitches on data nets, worst 291.0% of margin, 6736 nets over

.. list-table::
   :header-rows: 1

   * - level
     - setup, ss, func, without / with the shared-clock credit
     - hold, ss
     - state-changing glitch (nets over)
     - data glitch (nets over)
     - with the clock nets' coupling at its value: setup / hold
   * - base
     - -0.919 / -0.302 ns
     - -0.655 ns
     - 265.8% (181)
     - 291.0% (6,736)
     - +0.099 / +0.048 ns
   * - revision
     - -1.292 / -0.356 ns
     - -0.644 ns
     - 291.0% (204)
     - 291.0% (6,449)
     - -0.148 / +0.055 ns
   * - speed grade
     - -2.761 / -1.779 ns
     - -0.855 ns
     - 273.2% (179)
     - 291.0% (6,759)
     - -1.409 / +0.033 ns

Sign-off's own figures for the same layouts are +1.345, +1.031 and +0.088 ns of setup and
+0.101, +0.101 and +0.094 ns of hold. The eight dry runs miss alike, and their setup is worse
where the change adds long wires beside old ones (-1.948 ns after the register change on the base,
-2.273 ns after the packer change).

Cause
-----

About 40% of a clock net's capacitance is coupling: 5.26 pF of 12.31 pF over the base's clock
nets with the max rules. The bound takes it doubled on the launch clock and absent on the capture
clock of a setup check, and the reverse for hold, which opens more than a nanosecond between two branches of
the tree at ss. Every path through the part of the tree that the two clocks do not share carries
that difference. With the clock nets' coupling taken at its value, as sign-off takes it, the base
passes and every level's hold passes (last column). Most of the clock nets' coupling is to the wires
that cross them on the layers above and below: the 20 nets that the tree builder already gives its
wide rule (four times the met4 spacing) carry 41% coupling against 43% for the rest.

The glitch bound is the smaller of a charge bound and Devgan's current bound. On a net whose
neighbours switch in 20 ps and whose own time constant is longer, both approach the share of the
net's capacitance that switches, 40% to 60% on the worst nets, and many nets reach the whole
supply. The margins are 0.670 V (low) and 0.956 V (high, capped by the holding resistance's
offset) at ff, 0.633 and 0.778 V at ss, from the kit's deepest stages.

Trials
------

Four trials ran on the base, each from the clock tree stage or the start of the routed stage on
a copy of the flow, and were judged by the check with the same margins. None closed an item, so
none was kept, and the release keeps release 1.5's layouts. The flow's own timing of each trial
met setup and hold, and the router left no violation.

.. list-table::
   :header-rows: 1

   * - trial
     - setup / hold with the bound
     - state-changing (nets over)
     - data nets over
   * - release 1.5's layout
     - -0.919 / -0.655 ns
     - 265.8% (181)
     - 6,736
   * - a rule of twice the spacing on every clock net (``create_ndr``, ``assign_ndr -all_clocks``)
     - -1.026 / -0.647 ns
     - 262.4% (179)
     - 6,927
   * - the same with the clock routed on met4 and met5
     - -1.136 / -0.827 ns
     - 291.0% (174)
     - 6,792
   * - the same with a tree of 16x clock buffers only
     - -1.829 / -0.826 ns
     - 261.2% (168)
     - 6,868
   * - the drivers of the enables, resets, scan enables and SRAM selects and write enables sized to
       at least a 4x buffer's drive (190 of 773) in the routed stage
     - -0.928 / -0.613 ns
     - 235.9% (161)
     - 6,765

The spacing rule took the clock nets' coupling from 5.26 to 4.77 pF, and replaced the tree's own
wider rule on its upper levels. The stronger tree was longer and slower. The sized drivers brought
20 state-changing nets under their margins and left the rest at the charge bound.

What was not done
-----------------

No timing windows are used, and no net is simulated as a whole, so the glitch figures are bounds
and not estimates. The margins of inputs other than the kit's deepest stages and the small case's
receivers are taken as the weakest of the table. Shields, which the router does not draw, were not
tried.
