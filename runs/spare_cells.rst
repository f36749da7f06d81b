Spare cells
===========

Release 1.3 adds clusters of spare cells to every level (specification, section Spare cells). We
built the base in a scratch folder for each idea and judged it at the tree, at global route and
on the final layout before taking it into the three levels. The figures in the first table are
the flow's own timing reports (ss for setup, ff for hold) unless a line says sign-off.

.. list-table::
   :header-rows: 1

   * - trial on the base
     - clusters
     - tree setup
     - final setup, hold
     - what it showed
   * - release 1.2, no spares (layout of 150544f)
     - 0
     - +1.457
     - +1.274, +0.097
     - the start
   * - spares placed with the logic legalized again around them
     - 47
     - not read
     - +0.042, +0.093
     - a lane 1 bank read path (``dout0[13]`` to ``din0[15]``) took seven buffers on its way
       to the centre column and back; legalization had moved logic round the clusters
   * - logic locked while the spares go into the gaps
     - 47
     - not read
     - +1.258, +0.108
     - timing as before, but the reach missed: nearest free inverter 207 um from a logic cell
   * - sites within 135 um, flops on the core_clk tree
     - 55
     - +0.946
     - -0.039, +0.102 (sign-off +0.167, one slew miss)
     - the tree balanced 55 more sinks over the die; the lanes' ``table_word`` registers were
       clocked 0.5 ns later against the banks
   * - flops' clocks tied
     - 55
     - +1.344
     - +1.068, +0.106 (sign-off +1.245, +0.101)
     - the tree as before; sign-off's structure, clocks and constrained checks pass with tied
       spare flops
   * - each cluster in three rows at its site
     - 55
     - +1.358
     - +1.140, +0.099
     - reach 172 um, but two slew misses left after four post-route rounds on a bus net to
       ``sram_input9545``, sent round a cluster at the foot of lane 1's channel
   * - spares kept out of the bus band and the macros' 15 um pin strips
     - 55
     - +1.336
     - +1.051, +0.106
     - no miss after three rounds
   * - met1 keep-outs over the spares' open outputs, pin box plus one pitch
     - 55
     - not read
     - stopped
     - 1,149 router markers (shorts with the keep-outs at the neighbouring input pins) and 455
       extraction faults, since the extractor takes a keep-out for metal of no net
   * - keep-outs on the output pins' own shapes, removed before the first extraction
     - 55
     - not read
     - +1.056, +0.098
     - 0 router markers; 1 held net lay beside a used spare's output in each dry run, from the
       post-route rounds that run without the keep-outs
   * - sites within 125 um (``7cb2920``)
     - 56
     - +1.477
     - +1.242, +0.093
     - the grade's reach was 190.07 um to the SRAM clock gate of lane 3, which the tree step places
       after the spares; the spare check counts clock gates as clock cells since ``7a0868d``

The spare flops hang on no tree. A change that uses one joins its clock pin to the nearest leaf net
of the ungated core_clk tree (the dry run of the register change: ``spare_centre_4_flop_0`` on
``clknet_leaf_62_core_clk``, 46 um from its buffer).

Whole sign-off runs of the layouts of ``7cb2920`` with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.2
     - base 1.3
     - revision 1.2
     - revision 1.3
     - grade 1.2
     - grade 1.3
   * - setup, ss, func
     - +1.416
     - +1.394
     - +0.957
     - +1.253
     - +0.342
     - +0.251
   * - setup, ss, shift
     - +3.832
     - +3.642
     - +4.486
     - +4.595
     - +2.607
     - +2.504
   * - hold, ff
     - +0.092
     - +0.092
     - +0.089
     - +0.092
     - +0.107
     - +0.119
   * - power on the workload, mW
     - 64.39
     - 64.73
     - 66.37
     - 66.29
     - 77.54
     - 77.17
   * - IR drop
     - 1.76%
     - 1.77%
     - 1.81%
     - 1.81%
     - 2.12%
     - 2.11%
   * - placed cells
     - 27,056
     - 27,959
     - 28,041
     - 29,058
     - 27,496
     - 28,173
   * - cell area (sign-off), um2
     - 271,956
     - 280,341
     - 287,462
     - 297,717
     - 273,406
     - 280,779
   * - spare cells, clusters
     - none
     - 840, 56
     - none
     - 915, 61
     - none
     - 870, 58
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean

The base and the grade lost 0.02 and 0.09 ns of setup and the revision gained 0.30 ns. The spares
move no logic cell, so the differences come from the clock tree and the repairs after it, which
see other gaps. Sign-off's lines for the base::

    PASS  slack        42 of 42 items passed, 65 s
    PASS  electrical   19 of 19 items passed, 65 s
    PASS  placement    4 of 4 items passed, 117 s
    figures: ... power_mw=64.732 period_ns=12 setup_slack_ns=1.3937 hold_slack_ns=0.091852 ...
    SIGNOFF PASS mianus_rans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked: the spares' own function is never simulated, since their outputs are open; the
equivalence check lets them off as cells that only load a net (584 in the base's proof).
