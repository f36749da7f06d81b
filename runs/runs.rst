Runs
====

One row per run of the layout flow that decided something. Slack figures are at the slow corner
(ss_100C_1v60) in mode func unless a column says otherwise. Area is standard-cell area after the
stage named, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial placement, 50 um channels
     - 6cedb44
     - trial global route
     - +0.48
     - 0
     - +0.63 (placement, slow)
     - 757
     - not routed
     - 181,887 at synthesis
     - :doc:`trial_placement`
   * - 100 um channels, stock layer adjustments
     - ae59fc5 (flow of that commit before its final settings)
     - global route
     - not timed
     - not timed
     - not timed
     - 79 (met1 46, met3 31)
     - not routed
     - about 227,000
     - :doc:`routed_layout`
   * - density band under the macro row, small layer adjustments (sign-off outs so-1 to so-7)
     - ae59fc5
     - GDS
     - +0.824
     - 0
     - +0.110 (ff)
     - 0
     - 0 router markers
     - 226,890
     - :doc:`routed_layout`
   * - first whole sign-off run
     - ae59fc5
     - sign-off
     - +0.824
     - 0
     - +0.110 (ff)
     - 0
     - 17 (npc.2)
     - 226,885
     - :doc:`signoff_1`
   * - second whole sign-off run, and2_0 barred
     - f20377b
     - sign-off, SIGNOFF PASS
     - +1.277
     - 0
     - +0.110 (ff)
     - 0
     - 0
     - 229,623
     - :doc:`signoff_2`
   * - make signoff, clean clone
     - 168c378
     - sign-off, SIGNOFF PASS
     - +1.277
     - 0
     - +0.110 (ff)
     - 0
     - 0
     - 229,623
     - :doc:`make_signoff_clean`
   * - two rows of unturned macros, 60 um band (bands of 20 to 90 um tried)
     - ead7b44 and the two-row floorplan scripts (not kept)
     - trial global route
     - +0.50
     - 0
     - not timed
     - 2 (met1)
     - not routed
     - 237,325 with taps, utilization 19.3%
     - :doc:`utilization_two_rows`
   * - middle floorplan, 4 threads (sign-off groups slack, electrical, power)
     - eefaa1e
     - GDS
     - +0.532
     - 0
     - +0.134 (ff)
     - 0
     - 0 router markers
     - 248,920 with taps
     - :doc:`floorplan_dataflow`
   * - data-flow floorplan, 40 um band at the column foot (sign-off groups slack, electrical, power)
     - eefaa1e and the draft fences
     - GDS
     - +0.638
     - 0
     - +0.121 (ff)
     - 0
     - 0 router markers
     - 249,469 with taps
     - :doc:`floorplan_dataflow`
   * - data-flow floorplan, lower half of the column capped (sign-off groups slack, electrical, power)
     - eefaa1e and the draft fences
     - GDS
     - +1.550
     - 0
     - +0.132 (ff)
     - 0
     - 0 router markers
     - 253,018 with taps, utilization 17.4% placed
     - :doc:`floorplan_dataflow`
   * - data-flow floorplan, channels of 80, 60, 40 and 30 um
     - eefaa1e and the draft fences
     - global route
     - +0.301 to -2.176 (global route)
     - 0 to -51.339 (global route)
     - not timed
     - 3, 11, router stopped at 40 and 30
     - not routed
     - utilization 19.3% to 26.5%
     - :doc:`utilization_channels`
   * - revision, data-flow placement, six variants at the centre column
     - 3375dcc with the data-flow fences and each variant's edit (not kept)
     - global route
     - not timed
     - not timed
     - not timed
     - 2 to 139 (met2 at the column's mouth, met1 under the north pins)
     - not routed
     - not measured
     - :doc:`floorplan_dataflow`
   * - third whole sign-off run (4:1 die, data-flow floorplan, SRAM at the corner ratio)
     - 4b41dc6
     - sign-off
     - +1.407
     - 0
     - +0.134 (ff)
     - 0
     - 0
     - 230,351
     - :doc:`signoff_3`
   * - first whole sign-off run of the revision
     - 4b41dc6
     - sign-off
     - +1.260
     - 0
     - +0.127 (ff)
     - 0
     - 0
     - 243,931
     - :doc:`signoff_crc_1`
   * - SRAM delays scaled by the library's corner ratio (timing of the routed layout only)
     - 7ab1743
     - timing, func
     - +0.949 (worst SRAM path)
     - 0
     - +0.304 (ff, to a macro)
     - not run
     - not run
     - as routed
     - :doc:`sram_derate`
   * - make signoff from a clean checkout, both levels
     - 959abc2
     - sign-off
     - +1.407, +1.260
     - 0
     - +0.134, +0.127 (ff)
     - 0
     - 0
     - 230,351, 243,931
     - :doc:`make_signoff_clean`
   * - speed grade, first placed trial at 10.0 ns (flow of release 1.0)
     - 37fc3a5
     - global route
     - -0.647 (rebuild engine)
     - -3.278
     - +0.083 (ff)
     - 0
     - not routed
     - about 230,000
     - :doc:`speed_grade`
   * - speed grade, same flow to GDS, sign-off slack and electrical only
     - 37fc3a5
     - GDS
     - +0.358
     - 0
     - +0.123 (ff)
     - 0
     - not run
     - as routed
     - :doc:`speed_grade`
   * - release 1.0 layout rebuilt for the SRAM input check
     - 959abc2
     - GDS
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 252,949 with taps
     - :doc:`sram_input_slew`
   * - base with the 0.5 ns limit and SRAM pin buffers
     - e2694d4
     - global route
     - not timed
     - not timed
     - not timed
     - 177% near the north pins (GRT-0116)
     - not routed
     - about 300,000
     - :doc:`speed_grade`
   * - speed grade, first whole sign-off run
     - da5147b
     - sign-off (FAIL, electrical)
     - +0.387
     - 0
     - +0.110 (ff)
     - 0
     - 0
     - 279,780
     - :doc:`speed_grade`
   * - speed grade, second whole sign-off run (three ECO rounds)
     - 514c71d
     - sign-off
     - +0.304
     - 0
     - +0.110 (ff)
     - 0
     - 0
     - 279,940
     - :doc:`speed_grade`
   * - speed grade, third whole sign-off run
     - fbe060d
     - sign-off
     - +0.440
     - 0
     - +0.110 (ff)
     - 1 track within tolerance
     - 0
     - 277,635
     - :doc:`speed_grade`
   * - base, fourth whole sign-off run
     - fbe060d
     - sign-off
     - +1.494
     - 0
     - +0.120 (ff)
     - 0
     - 0
     - 278,407
     - :doc:`signoff_4`
   * - revision, second whole sign-off run
     - 7905ae5
     - sign-off
     - +1.037
     - 0
     - +0.123 (ff)
     - 1 track within tolerance
     - 0
     - 290,942
     - :doc:`signoff_4`
   * - make signoff from a clean checkout, three levels
     - 84ee97b
     - sign-off
     - +1.494, +1.037, +0.440
     - 0
     - +0.120, +0.123, +0.110 (ff)
     - 0, 1 and 1 within tolerance
     - 0
     - 278,407, 290,942, 277,635
     - :doc:`make_signoff_clean`
   * - base, first layout with the SRAM and FIFO clock gates (FIFO storage still one array)
     - working tree before e9a4153
     - sign-off slack and power
     - +0.813
     - 0
     - +0.083 (ff)
     - 0
     - not checked
     - not measured
     - :doc:`power_recovery`
   * - revision, SRAM clock gates where the placer left them
     - working tree before 150544f
     - GDS, two SRAM clock pins over the slew limit
     - +1.074 (flow)
     - 0
     - +0.115 (flow, ff)
     - 0
     - not checked
     - not measured
     - :doc:`power_recovery`
   * - revision with the base's data-flow fences
     - e9a4153 with the fences on the revision
     - global route, failed
     - +1.961 (flow, after the tree)
     - 0
     - +0.100 (flow, ff)
     - 31 (met2 29, met1 2)
     - not routed
     - not measured
     - :doc:`power_recovery`
   * - base, fifth whole sign-off run
     - 150544f
     - sign-off
     - +1.416
     - 0
     - +0.092 (ff)
     - 0
     - 0
     - 271,956
     - :doc:`signoff_5`
   * - revision, third whole sign-off run
     - 150544f
     - sign-off
     - +0.957
     - 0
     - +0.089 (ff)
     - 0
     - 0
     - 287,462
     - :doc:`signoff_5`
   * - speed grade, fourth whole sign-off run
     - 150544f
     - sign-off
     - +0.342
     - 0
     - +0.107 (ff)
     - 0
     - 0
     - 273,406
     - :doc:`signoff_5`
   * - make signoff from a clean checkout, three levels
     - 9b10011
     - sign-off
     - +1.416, +0.957, +0.342
     - 0
     - +0.092, +0.089, +0.107 (ff)
     - 0, 0 and 0
     - 0
     - 271,956, 287,462, 273,406
     - :doc:`make_signoff_clean`
   * - spares with the logic legalized again around them (base, scratch)
     - 583937a (flow before its final settings)
     - GDS
     - +0.042 (flow)
     - 0
     - +0.093 (flow)
     - 0
     - 0 router markers
     - not read
     - :doc:`spare_cells`
   * - spares with flops on the core_clk tree (base, scratch)
     - 583937a (flow before its final settings)
     - sign-off slack and electrical
     - +0.167
     - 0
     - +0.064 (ff)
     - 0
     - not run
     - not read
     - :doc:`spare_cells`
   * - met1 keep-outs of pin box plus a pitch over spare outputs (base)
     - 583937a (flow before its final settings)
     - extraction after detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 1,149 router markers
     - not read
     - :doc:`spare_cells`
   * - whole sign-off runs with spares, base, revision and grade
     - 7cb2920
     - sign-off
     - +1.394, +1.253, +0.251 (10.0 ns)
     - 0
     - +0.092, +0.092, +0.119 (ff)
     - 0, 0 and 0
     - 0
     - 280,341, 297,717, 280,779
     - :doc:`spare_cells`
   * - metal-only dry runs: lane, register, packer on the base; register on the revision; lane on the grade
     - ddc7c01 (stage), layouts of 7cb2920
     - sign-off checks of the stage
     - +1.128, +0.601, +0.576; +1.255; +0.241
     - 0
     - +0.092; +0.092; +0.119 (ff)
     - not read
     - 0 (drc and routing pass; electrical open)
     - the released area, no cell added
     - :doc:`metal_eco_dry_runs`
   * - make signoff from a clean checkout, three levels and the five dry runs
     - 6256ae2 (release 1.3)
     - sign-off
     - +1.394, +1.253, +0.251 (10.0 ns)
     - 0
     - +0.092, +0.092, +0.119 (ff)
     - 0, 0 and 0
     - 0
     - 280,341, 297,717, 280,779
     - :doc:`make_signoff_clean`
   * - tap groups, met2 kept clear over spare inputs (base)
     - uncommitted, before fac3b46
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - not read
     - 419 router markers (172 pins walled in)
     - not read
     - :doc:`tap_groups`
   * - tap groups, one pass of sites (base)
     - uncommitted, before fac3b46
     - final, ``make check-spares``
     - +1.087 (flow)
     - 0
     - +0.099 (flow)
     - 2
     - 0
     - not read
     - :doc:`tap_groups`
   * - tap groups, met1 keep-outs over their outputs (grade)
     - fac3b46 (flow before its final settings)
     - global route, stopped
     - +0.461 (tree, flow)
     - 0
     - +0.104 (tree, flow)
     - 11
     - not routed
     - not read
     - :doc:`tap_groups`
   * - tap groups, 10% limit margin (grade), sign-off slack and electrical
     - 58d9889
     - sign-off, slack and electrical
     - +0.305 (10.0 ns)
     - 0
     - +0.116 (ff)
     - 1
     - 1 pin at 0.504 ns
     - not read
     - :doc:`tap_groups`
   * - whole sign-off runs with tap groups, base, revision and grade
     - f06df50
     - sign-off
     - +1.231, +1.177, +0.288 (10.0 ns)
     - 0
     - +0.097, +0.077, +0.116 (ff)
     - 1, 1 and 1
     - 0
     - 289,788, 309,552, 294,215
     - :doc:`tap_groups`
   * - metal-only dry runs with tap groups: lane, register, packer, set and gated-clock registers on the base; register on the revision; lane on the grade; packer after lane on the base
     - 4f57f12 (clean checkout), layouts of f06df50
     - sign-off checks of the stage
     - +1.246, +0.286, +0.312, +1.230, +1.232; +1.178; +0.288; +0.015
     - 0
     - +0.097; +0.077; +0.116 (ff)
     - not read
     - 0 (drc and routing pass; the gated-clock run's clock slew open)
     - the released area, no cell added
     - :doc:`metal_eco_dry_runs`
   * - make signoff from a clean checkout, three levels and the eight dry runs
     - 4f57f12 (release 1.4)
     - sign-off
     - +1.231, +1.177, +0.288 (10.0 ns)
     - 0
     - +0.097, +0.077, +0.116 (ff)
     - 1, 1 and 1
     - 0
     - 289,788, 309,552, 294,215
     - :doc:`make_signoff_clean`
   * - channel pairs of 8 um straps, base (current density trial)
     - not committed
     - global route
     - not timed
     - not timed
     - not timed
     - 19 (met2)
     - not routed
     - not read
     - :doc:`current_density`
   * - channel pairs of 8 um straps, rail stacks held to five columns, base
     - not committed
     - post-route round, stopped
     - not read (0 TNS at global route)
     - 0
     - +0.060 (global route)
     - 1
     - 9 to 19 router violations, not converging
     - not read
     - :doc:`current_density`
   * - met5 stubs at every strap crossing, base, revision and grade, whole sign-off runs with ``--record``
     - eb2c674
     - sign-off
     - +1.345, +1.031, +0.088 (10.0 ns)
     - 0
     - +0.101, +0.101, +0.094 (ff)
     - 1, 0 and 1
     - 0
     - 292,268, 309,404, 293,684
     - :doc:`current_density`
   * - make signoff from a clean checkout, three levels, the current density check and the eight dry runs
     - 1b67df4 (release 1.5)
     - sign-off
     - +1.345, +1.031, +0.088 (10.0 ns)
     - 0
     - +0.101, +0.101, +0.094 (ff)
     - 1, 0 and 1
     - 0
     - 292,268, 309,404, 293,684
     - :doc:`make_signoff_clean`
   * - crosstalk check on the layouts of eb2c674, base, revision and grade (setup at ss without the shared-clock credit)
     - 2347381
     - own check
     - -0.919, -1.292, -2.761 (10.0 ns)
     - not read
     - -0.655, -0.644, -0.855 (ss)
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - base, twice the spacing on every clock net (crosstalk trial)
     - not committed
     - fill; crosstalk check
     - +1.226 (flow); -1.026 with the bound
     - 0
     - +0.105 (flow); -0.647 with the bound
     - 0
     - 0 router violations
     - not read
     - :doc:`crosstalk`
   * - base, clock on met4 and met5 with twice the spacing (crosstalk trial; met5 for a clock lies outside the requirement of signals on met1 to met4, so the trial could never have been adopted)
     - not committed
     - fill; crosstalk check
     - +1.316 (flow); -1.136 with the bound
     - 0
     - +0.114 (flow); -0.827 with the bound
     - 0
     - 0 router violations
     - not read
     - :doc:`crosstalk`
   * - base, tree of 16x clock buffers with twice the spacing (crosstalk trial)
     - not committed
     - fill; crosstalk check
     - +0.415 (flow); -1.829 with the bound
     - 0
     - +0.095 (flow); -0.826 with the bound
     - 0
     - 0 router violations
     - not read
     - :doc:`crosstalk`
   * - base, drivers of state-changing nets at least a 4x buffer's drive (crosstalk trial)
     - not committed
     - fill; crosstalk check
     - +1.241 (flow); -0.928 with the bound
     - 0
     - +0.113 (flow); -0.613 with the bound
     - 0
     - 0 router violations
     - not read
     - :doc:`crosstalk`
   * - make signoff from a clean checkout, three levels, the current density and crosstalk checks and the eight dry runs
     - 9694605 (release 1.6)
     - sign-off
     - +1.345, +1.031, +0.088 (10.0 ns); -0.919, -1.292, -2.761 with the delay bound
     - 0
     - +0.101, +0.101, +0.094 (ff); -0.655, -0.644, -0.855 (ss) with the delay bound
     - 1, 0 and 1
     - 0
     - 292,268, 309,404, 293,684
     - :doc:`make_signoff_clean`
   * - crosstalk analysis on the layouts of eb2c674, base, revision and grade (switch factors in timing windows, setup with the derates' credit)
     - ca1d560 (release 1.7)
     - own check
     - -2.478, -2.997, -4.938 (10.0 ns)
     - not read
     - -1.452, -1.393, -2.201 (ss); -0.529, -0.544, -0.825 (ff)
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - crosstalk analysis on the eight metal-only dry runs of release 1.5
     - release 1.7
     - own check
     - -2.481 to -4.986 (grade, 10.0 ns)
     - not read
     - -1.374 to -2.207 (ss)
     - not read
     - not read
     - not read
     - :doc:`metal_eco_dry_runs`
   * - base, twice the spacing on every clock net (crosstalk trial under the analysis)
     - not committed
     - fill; crosstalk check
     - +1.240 (flow); -2.828 with the analysis
     - 0
     - +0.104 (flow); -1.553 with the analysis (ss)
     - 0
     - 0 router violations
     - not read
     - :doc:`crosstalk`
   * - base, tree of 8x and 16x clock buffers only (crosstalk trial under the analysis)
     - not committed
     - fill; crosstalk timing
     - +0.940 (flow); -3.608 with the analysis
     - 0
     - +0.109 (flow); -2.057 with the analysis (ss)
     - 0
     - 0 router violations
     - not read
     - :doc:`crosstalk`
   * - base, 2.0 ns setup guard band in the flow's repairs (crosstalk trial under the analysis)
     - not committed
     - fill; crosstalk timing
     - +1.351 (flow); -2.616 with the analysis
     - 0
     - +0.110 (flow); -1.474 with the analysis (ss)
     - 0
     - 0 router violations
     - not read
     - :doc:`crosstalk`
   * - base with the tree's coupling at its value (cause probe, timing only)
     - release 1.7
     - own check
     - -0.802
     - not read
     - +0.244 (ss)
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - comparison of the base's crosstalk figures with a full simulation of 15 nets
     - release 1.7
     - ngspice
     - check at or above the simulation at 32 of 32 receivers
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - crosstalk from waveforms on the layouts of eb2c674, base, revision and grade (worst paths' delay changes and every glitch on each victim's network)
     - release 1.8
     - own check
     - -2.629, -17.721 (one arc a whole cycle), -6.366 (10.0 ns)
     - not read
     - -1.442, -0.995, -2.547 (ss); -0.693, -0.728, -2.598 (ff)
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - crosstalk from waveforms on the metal-only dry runs of release 1.5
     - release 1.8
     - own check
     - -2.621 to -4.878 (base), -17.723 (revision, one arc a whole cycle), -6.450 (grade, 10.0 ns)
     - not read
     - -1.006 to -2.748 (ss); -40.244 (grade, tt, shift)
     - not read
     - not read
     - not read
     - :doc:`metal_eco_dry_runs`
   * - release 1.7's three crosstalk trials judged again from waveforms (timing only)
     - release 1.8
     - own check
     - -3.000 (clock spacing), -3.516 (8x and 16x tree), -2.703 (guard band)
     - not read
     - -1.175, -1.812, -1.121 (ss)
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - the check's linear driver against the cells' netlists, 17 victim edges a side on the base
     - release 1.8
     - ngspice
     - late at or above the cell at 33 of 33 receivers, early below at 33 of 33
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - transistor-level simulation of eight glitch nets with every neighbour switching, base
     - release 1.8
     - ngspice
     - check 1.02 to 1.67 times the simulation at 8 of 8 receivers
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`crosstalk`
   * - base, first layout of the mended RTL (input port cleared at once by a core reset)
     - 0a6e4aa
     - sign-off (crossings, antenna and slack failed)
     - -5.760 (shift, ``core_rst_n`` to ``s_axis_tready``); +0.730 func at the flow's last stage
     - not read
     - +0.106 (ff)
     - not kept
     - 0 router markers, 1 antenna net at its limit
     - 293,460
     - :doc:`input_reset`
   * - base, release 1.9 layout
     - 622817f
     - sign-off
     - +1.270
     - 0
     - +0.120 (ff)
     - 1 (met1, global route)
     - 0
     - 297,703
     - :doc:`input_reset`
   * - revision, release 1.9 layout
     - 622817f
     - sign-off
     - +0.682
     - 0
     - +0.105 (ff)
     - 0
     - 0
     - 313,813
     - :doc:`input_reset`
   * - speed grade, release 1.9 layout
     - 622817f
     - sign-off
     - +0.383
     - 0
     - +0.117 (ff)
     - 0
     - 0
     - 299,881
     - :doc:`input_reset`
   * - ``make signoff`` from a clean checkout, three levels (byte for byte the layouts of 622817f)
     - 182aaa1
     - sign-off at every level, stopped before the dry runs
     - +1.270, +0.682, +0.383
     - 0
     - +0.120, +0.105, +0.117 (ff)
     - as 622817f
     - 0
     - as 622817f
     - :doc:`make_signoff_clean`
   * - revision, register change on spares (metal-only dry run)
     - 5157dee
     - sign-off (slack failed, 15 of 16 passed)
     - -0.362
     - -5.388
     - +0.105 (ff)
     - not read
     - 0
     - not read
     - :doc:`metal_eco_dry_runs`
