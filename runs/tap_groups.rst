Tap groups of small spares
==========================

Release 1.3's five metal-only dry runs each missed the 0.5 ns transition limit at ss on 9 to 16
pins, where the patch tapped an x1 driver 40 to 130 um from the nearest cluster spare. We added
tap groups (two buf_2, an inv_1, a nand2_1, a nor2_1 and a tie) within 50 um of every logic cell,
a set flop to each cluster, and passes that add groups where legalization or repair leaves a cell
out of reach (specification, section Spare cells). Each trial below was a whole flow of the level
in a scratch folder, judged at global route, detailed route and ``make check-spares``.

Trials
------

- Inputs kept clear too. With met2 kept off every spare input on a tie net, besides met1 off the
  open outputs, the base's detailed route stopped at 419 violations after three rounds. The router
  reported 172 pins walled in by obstructions, the spares' own inputs first
  (``spare_channel3_0_inverter_1/A``, ``spare_channel1_0_inverter_0/A``), and the extraction that
  followed refused the layout for 288 nets touching metal of another. The input keep-outs went. A change's route releases a held net over a used input instead.
- One pass of sites. With sites placed once, ``make check-spares`` on the routed base read::

      farthest free spare of the tap groups from a logic cell, um: buffer 108, inverter 114, nand2 111, nor2 114
      MISS every one of 18246 logic cells within 50 um of a free tap spare of each function

  Only 21 cells were beyond 50 um. Most were inverters that timing repair after the tree had
  moved by up to 590 um (``_25433_`` from x 1,741 to 1,149 um), the rest registers and gates at the
  top of the bus band. Passes that add groups where a cell lacks a spare within 45 um now follow
  legalization and the repair after the tree.
- Bus band closed to tap groups. The passes left 54 cells of the base short of 45 um after three
  passes, all at y 249 to 257 um under the macro row, up to 60 um from a tap spare. Tap groups
  may now enter the band (clusters still may not), and the second pass closes the reach.
- Keep-outs over the tap groups' outputs. The grade's global route ended 11 tracks over on met1
  in one column of gcells at x 1,870 to 1,890 um::

      Error: global_route.tcl, 27 global route leaves 11.0 tracks of overflow, 1.0 on one gcell

  Squares of 0.34 um over every spare output in their place left 309 violations at the detailed
  route. The tap groups' outputs now get no keep-out, and the grade routes with 1 track over.
- Limit margin. The first whole build of the grade passed every own figure, but sign-off read::

      fail slew/func/ss_100C_1v60: 1 pins over; worst _17871_/A 0.504 ns (at most 0.5)

  where the post-route rounds had left 10.1% of every limit. The rounds now keep 12%, and all
  three levels pass slack and electrical.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - clusters, tap groups
     - spare cells, area
     - farthest free spare (cluster / tap)
     - setup at ss before / after
     - hold at ff before / after
   * - base
     - 56, 0 / 55, 356
     - 840, 7,497 um2 / 3,016, 18,130 um2
     - 173 / none, 174 / 45 um
     - +1.394 / +1.231 ns
     - +0.092 / +0.097 ns
   * - revision
     - 61, 0 / 63, 377
     - 915, 8,167 um2 / 3,270, 19,997 um2
     - 167 / none, 155 / 45 um
     - +1.253 / +1.177 ns
     - +0.092 / +0.077 ns
   * - speed grade
     - 58, 0 / 59, 362
     - 870, 7,765 um2 / 3,116, 18,951 um2
     - 173 / none, 173 / 45 um
     - +0.251 / +0.288 ns
     - +0.119 / +0.116 ns

Before is release 1.3 (the whole runs of ``7cb2920``); after is ``signoff run --only
slack,electrical`` on the layouts of ``f06df50``. The specification's section Budget gives the
flow's own figures at the tree stage and after routing for release 1.3, the present flow without
tap groups and the present flow. They move by a few tenths of a ns between placements either way,
and the flow without tap groups came out worse than with them on the base (+0.041 against +1.042
ns at the flow's final report), so we do not read the base's 0.163 ns or the revision's 0.076 ns
as the spares' price, but we cannot show that it is zero.

``make check-spares-bad`` now fails on two layouts as it must: without the packer's spares
(``MISS every region holds a cluster`` and both reaches) and without lane 1's tap groups
(``MISS every one of 18264 logic cells within 50 um of a free tap spare of each function``).
