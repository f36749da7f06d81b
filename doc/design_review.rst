Mianus-RANS design review
=========================

The plan was reviewed before design work, by reading the requirements and the plan and working
concrete cases through it. A second reading later added the cases S1 to S4. Each row gives the
failing case, its severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Every lane's last symbols take no word (or alphabet size 1 takes none at all), so the last
       rounds find fewer than LANES words, and the round never starts or the refill pulls in the
       next header.
     - high
     - The refill stops at tlast, a round may start once the window holds the block's last word,
       leftover words are dropped, a shortfall gives status beat 1.
     - ``test=alphabets`` (size 1), ``test=segments``, back-to-back blocks in every run
   * - R2
     - ``c`` comes from the slot bank in P2 but only the table word is registered in P3; the
       macro model drives X after the next rising edge, so ``s`` is X in P4.
     - high
     - ``c`` is registered at the end of P2.
     - every bench run, on RTL and on netlists with the kit's SRAM model
   * - R3
     - With segments of 1,025/1,025/1,024/1,024 symbols, lanes 2 and 3 go on decoding in round
       1,025, take words the stream does not hold and emit phantom symbols.
     - high
     - An active flag masks need, count writes, rebuild requests and symbol pushes; words go in
       lane order among active lanes.
     - ``test=segments`` (lengths 0 and 1, unequal segments)
   * - R4
     - 140 port-0 nets in a 40 um channel overflow, and ``dout0`` can drive only about 350 um of
       met2.
     - high
     - Each macro's port-0 front end sits in the channel. The trial route still overflowed at
       50 um, so the channels are 100 um wide.
     - trial global route and its congestion picture (run record of the trial placement), and
       the routed layout's overflow
   * - R5
     - After the last FIFO entry of a block is read, the next header would overwrite the running
       block's configuration.
     - medium
     - Shadow configuration copied at block start; the next packet is taken only after the
       block ends.
     - ``test=alphabets`` (different configurations back to back, no idle gap)
   * - R6
     - Testing the start conditions from registered state makes every round eight cycles, 0.500
       symbols a cycle before any stall.
     - medium
     - The start decision is made in P7 from what the round leaves.
     - ``test=workload`` (``FIGURE symbols_per_cycle``)
   * - R7
     - One-word bus: the block start alone takes 1,024 cycles, and 1,024 symbols a lane give 0.495.
     - medium
     - Paired slot and frequency writes, rebuild at most 96 cycles, blocks of at least 1,024
       symbols a lane.
     - ``test=workload`` (``FIGURE rebuild_cycles``, ``FIGURE block_start_cycles``)
   * - R8
     - A core reset after beat 80 of a 200-beat packet lets beat 81 be read as a header.
     - medium
     - Packet-start mark in each FIFO entry; the decoder discards up to the next mark.
     - ``test=core_reset``
   * - R9
     - FIFO storage-to-read paths unbounded, or timed 1.333 ns apart as related clocks.
     - medium
     - ``set_max_delay 12.0 -ignore_clock_latency`` and ``set_false_path -hold``, listed as a
       qualified crossing.
     - sign-off crossings, constrained and exceptions
   * - R10
     - At LANES 5, ``tid`` truncates lane 4 to 0, and ten initial-state words overflow an
       eight-word window.
     - medium
     - ``tid`` is ``$clog2(LANES)`` bits; the window holds 2 x LANES words.
     - elaboration and bench cases at LANES 3, 4 and 5
   * - R11
     - Count read data is valid for half a cycle and the engine is up to 2 mm away.
     - low
     - The lane registers read data before it goes on the shared bus.
     - placed timing of the rebuild paths
   * - R12
     - An interval of 1,500 needs a divider, and one fix-up can't remove 476 from a count near 94.
     - low
     - The interval is a power of two, sent as its log2 (6 to 15).
     - ``test=intervals`` (64 and 1,024), model tests at 32,768
   * - R13
     - With each lane's two words together, lane 3 needs window words 4 to 7.
     - low
     - High halves in lane order, then low halves.
     - every block start in the bench
   * - S1
     - A reset of one domain asynchronously clears FIFO flops that the running domain reads, so
       the core can see a half-cleared pointer, and ``s_axis_tready`` can fall anywhere in the
       parser's cycle.
     - high
     - Stop handshake through synchronizers: transfers stop synchronously, pointers clear only
       while stopped, ``s_axis_tready`` comes from parser_clk flops alone.
     - ``test=core_reset``, ``test=parser_reset``, ``test=both_resets`` (each cycle of a
       transfer)
   * - S2
     - After a core reset alone, the tail of the cut packet is marked as a packet start.
     - medium
     - The mark is set only after an accepted tlast or a parser reset; the core reset does not
       clear the packet flag.
     - ``test=core_reset``
   * - S3
     - The rebuild's fix-up has no tie rule (counts 511, 511, 2), and the uniform remainder has
       no owner (five symbols).
     - medium
     - Exact rule: largest frequency, lowest symbol on a tie; remainder to the lowest symbols.
     - ``test=intervals`` (tie case), ``test=alphabets`` (sizes 3 and 5), model tests
   * - S4
     - A packet with 40 unused words leaves payload in the FIFO, which the decoder reads as the
       next header.
     - medium
     - After the block ends, entries up to its tlast are discarded; a header is accepted only at
       a marked entry.
     - ``test=malformed``

Format revision
---------------

The plan of the format revision (the specification's and the interface's sections Format
revision, as first written) was reviewed the same way, by reading only the requirements and the
plan and working cases through it. The rows V1 to V9 are its findings. The fixes are in both
documents now.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A block packet of four empty segments ends on its last check word. The block-end rule
       discards entries up to a tlast that the refill has not taken, so the next packet is
       dropped.
     - high
     - A tlast that the packet decoder reads among the check words ends the packet; nothing
       further is discarded.
     - ``underrun`` and ``segments`` cases of the revision (all-empty block, then a good block)
   * - V2
     - An underrun on a lane's last symbol: its segment is both cut and ended, and its state
       holds a word that does not exist.
     - medium
     - The lane that lacked the word is cut (both bits); a lane that ended in that round with
       the word it needed is compared as usual.
     - ``underrun`` case of the revision, model tests
   * - V3
     - A parser reset near a block's last round: whether the block ends normally or with status
       5, and which lanes count as cut, is not defined at the ports.
     - medium
     - The block ends after the round running when the core sees the reset; lanes that ended in
       it are compared; near the last round either outcome may come, each following the table.
     - ``test=parser_reset`` and the parser reset in each cycle of a trailer
   * - V4
     - Empty lanes in a block cut during its check words: a stale check word from the last
       block, and a contradiction between "every non-empty lane" and the empty-lane rule.
     - medium
     - Check words are cleared at the header; the empty-lane row of the trailer table holds in
       every case.
     - ``underrun`` case of the revision (cut in the check words with empty lanes), model tests
   * - V5
     - The pad word of an odd-length packet can be taken by a lane, so no underrun is reported.
     - medium
     - The packet's last beat bounds the stream and the pad counts as a stream word; the end
       state shows the fault.
     - model tests (pad taken)
   * - V6
     - The revision's plan claimed it fits "with room to spare" but gave no utilization, while
       46% cannot be met in the outline.
     - medium
     - The revision's utilization is stated and its miss listed as an open item of its own.
     - floorplan check of the revision's placed and final layouts
   * - V7
     - A writer that reads only ``m_axis_tuser[1]`` decodes the masks as a status code and lane
       (lane 0 failing both checks reads as "underrun, lane 1").
     - low
     - The trailer carries code 6 in bits 7:0 and the masks in bits 23:16 and 31:24.
     - every revision run (trailer beats compared in full)
   * - V8
     - A block cut on its header with leading empty lanes names an empty lane in status beat 1.
     - low
     - Status beat 1 names the lowest lane whose segment is not empty; with every segment empty
       the block ends normally.
     - ``underrun`` case of the revision
   * - V9
     - "Block start" had two meanings, and an implementation that starts the refill at the
       header takes check word 0 as stream words.
     - low
     - The block starts at its header; the refill takes entries only after the last check word.
     - every revision run (non-zero check words)

Closure
-------

Reading the routed layout and the reports of the base against the requirements gave the rows C1
to C6. Each changed the design or its constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The core was 4:1, but the die with its margins was 3,893.44 x 990.08 um, 3.93:1, and the
       neighbours see the die.
     - medium
     - The floorplan sets the die to 4:1 and rounds its height down to whole rows: 3,892.98 x
       971.04 um, 4.009:1.
     - sign-off goals ``die_aspect_ratio`` and ``die_area_um2``; floorplan check
   * - C2
     - The placer gathered every lane in the middle of the strip, so the outer lanes' macro buses
       ran about 1.5 mm and the refill decision was the worst path (+0.532 ns at sign-off).
     - medium
     - Each lane's front end fenced into its channel and its round under its banks, found by
       query on the lane hierarchy; the lower centre column capped.
     - run record of the data-flow floorplan; third whole sign-off run (+1.407 ns)
   * - C3
     - The SRAM's typical view was widened by 10% at ss_100C_1v60, which is 0.2 V lower and
       75 C hotter than the view, while the cell library slows 1.5 to 1.9 times there.
     - medium
     - Delays and setup checks scaled by 1.95 at the slow corner and 0.55 at the fast one;
       hold checks keep the view's values.
     - run record of the SRAM derate; third whole sign-off run
   * - C4
     - The interface bounded the release of ``s_axis_tready`` only within 20 cycles, so a
       reset synchronizer whose first stage lost its reset passed every test.
     - low
     - The exact ``parser_clk`` edge after each release is specified and checked in every run.
     - every bench run (release check); mutant check
   * - C5
     - The hand-off SDC sourced a file of the sign-off installation, so it could not be read at
       the top level.
     - medium
     - The hand-off writes an SDC for each mode and corner with the port delays as numbers, and
       its check fails on any sourced file.
     - ``make handoff``, ``make crc-handoff``
   * - C6
     - The revision's added logic overflowed the centre column's mouth by 2 to 139 tracks with the
       lanes fenced.
     - medium
     - The revision keeps the frozen floorplan but the placer's own placement.
     - run record of the data-flow floorplan; the revision's whole sign-off run

SRAM clock gating
-----------------

Gating each SRAM's clock to the cycles that select it, and each input FIFO entry's clock to its
writes, changes the clock structure, so the change was reviewed in the same way before layout,
from the requirements, the plan and the change alone, apart from its writing. The
cases worked were the half-cycle read paths with the gate's delay in the macro clock, the
enable's setup at ss and hold at ff, read data after the last pulse, back-to-back selects in P4
and P5 and during a rebuild, a core reset mid-round, scan shift and capture, and the FIFO entry
gates on the crossing. Two rows failed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The first FIFO change wrote one storage array from 16 processes on 16 gated clocks. The RTL
       reader of the equivalence check then keeps it as a memory with 16 write clocks, so the 544
       storage flops of the netlist have no register to be proved against, and the storage
       exceptions and the qualified crossing name flops that the RTL does not have.
     - high
     - Each entry is a register of its own inside its generate block
       (``u_input_fifo.g_entry[N].storage``), read through the 16-way head mux; the exceptions
       and the crossing name the new flops.
     - sign-off ``rtl``, ``crossings`` and ``exceptions`` at every level
   * - G2
     - The specification said that every clock gate takes ``scan_en`` as its test enable, that a
       repeater drives the SRAM clock pins, and nothing of the macros in scan.
     - low
     - Sections Memories, Clocks, resets and modes, Power and Floorplan describe the gates, what
       the macros see in shift and capture, and the gates' place.
     - this specification

The other cases held, with figures from the Liberty views and the release 1.1 reports (estimates
wherever the SRAM's typical view enters):

- The gate (``sdlclkp_4``) adds 0.35 to 0.41 ns at ss and 0.10 to 0.15 ns at ff. It stands in the
  launching slot bank's clock and the capturing frequency bank's clock alike, both behind the
  lane's repeater, so the P2 path from slot data to the frequency bank's address loses only the
  two gates' derate and edge difference, 0.05 to 0.09 ns against +0.494 ns in the speed grade.
- Read data into registers carries the gate on the launch side only. The clock tree's search
  measures the macro's clock behind the gate and moves the lane's SRAM clock up the branch.
- The enable reaches the gate with at least 1.9 ns to spare at 10.0 ns (ss), and its hold at ff
  is about +0.2 ns, because the gate's clock is no later than the old macro clock pin's.
- Every use of ``dout0`` falls in the cycle after its read (candidate in P2, table word in P3,
  count in P5, the rebuild engine's count one cycle after its read), so data held after the last
  pulse is never used later than before.
- P4 and P5 keep the latch open over both edges; the rebuild engine's reads and writes each pulse
  for their own select.
- A core reset mid-round either lets a pulse complete with the clock's fall or closes the gate
  before the edge. The block start rewrites every word of both banks before use.
- In shift the gate is closed; in capture it follows the scanned select.
- At full input rate consecutive FIFO entries pulse on consecutive edges. The storage clocks lag
  the write pointer by the gate's delay, against at least two core_clk cycles behind the
  synchronizer.

Spare cells and metal-only changes
----------------------------------

The spare cells and the metal-only stage were reviewed in the same way once the three levels had
been closed with them, from the requirements, the specification's section Spare cells, the
integration notes, the flow's settings and scripts, and the dry runs' record. The cases worked
were the reach derivation against the kit's slowest common drivers and the spares' own
transitions, the speed grade's slack, the functions that a fix needs from the mix, a second
change in a region, the ties in shift, capture and at power-up, the budget from the Liberty areas,
and what the reach check counts as logic.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The 190 um bound takes nand2_1's slope. An a21boi_1 driving xor2_2 buys 127 um with the same
       0.8 ns and an o21ai_0 88 um. An x1 driver, and the spares' own xor2_2 and nor2_2, reach the
       0.5 ns transition limit inside the bound, so every dry run missed it.
     - high
     - None in this release. The specification says what the bound covers and what it does not,
       and the misses stand in ``signoff/pending``. Small spares about every 60 um would close it.
     - run record of the dry runs; ``signoff/pending``
   * - K2
     - The speed grade keeps +0.251 ns, so a fix near its worst path has about 24 um of wire, not
       190 um.
     - medium
     - The specification says so. The grade's lane dry run closed at +0.241 ns because its own
       paths had more slack.
     - the grade's lane dry run
   * - K3
     - The bound holds for the first change only. After the base's register and packer dry runs,
       the nearest free buffer was 238 and 235 um from some logic cells.
     - high
     - None in this release (it would need two spares of each function within reach). The
       specification says so, and the stage stops rather than exceed the bound.
     - ``make check-spares`` on a dry run's DEF
   * - K4
     - The reach check leaves out the SRAM input buffers, which the flow names as repeaters; the
       buffer of lane 3's frequency bank ``addr0[8]`` is 286 um from the nearest spare buffer.
     - medium
     - None: a change to a macro input is made at the logic that drives its buffer, which the
       check covers.
     - ``make check-spares``
   * - K5
     - The top-up for reach puts clusters in the channels at about 63 logic cells each, against
       about 600 in the packer and the lanes' strips, and the revision's CRC unit is counted with
       the centre column rather than the packer.
     - medium
     - None in this release. The k-means sites are in proportion to the logic; the top-up follows
       the thin cells along the channels. The specification gives both steps.
     - the spare sites report of each level's flow
   * - K6
     - The stage stops on a new flop with a set, on a lane's gated clock or on parser_clk, which
       the mix could build with an inverter pair or a hold mux.
     - medium
     - The specification lists these stops.
     - ``scripts/eco_patch.py``
   * - K7
     - A buf_8 reaches 0.5 ns at about 1 mm of met3 alone, and an x1 driver 173 um away from it
       gives its input 1.23 ns.
     - low
     - The specification quotes about 800 um, and the repair takes a spare buffer only within half
       the way from the driver.
     - this specification

The other cases held: a cluster is 133.88 um2 in 15 cells, which gives the budget table; the
spec's own arithmetic (4.1 ps a um, 195 um) repeats; an XNOR and a three-input AND build from the
mix; the tied flop is on no chain and drives nothing, so it is safe in shift, capture and at
power-up; and the stage never places a cell.

Tap groups and the metal-only stage's repairs
---------------------------------------------

Release 1.4 adds tap groups of small spares, a set flop in each cluster, buffers at the tap and
a second change on a changed layout. The plan was reviewed again from the requirements, the
specification's section Spare cells, the integration notes, the flow's settings and scripts, the
final layouts and the dry-run layouts. The cases worked were the tap-reach derivation against the
kit's Liberty tables and the extracted loads, the wire figure on routes that the stage laid, a
second change in one region, the weakest drivers, the SRAM input buffers, the new flops, the
held nets, and each of K1 to K7.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The base's register change came out at -0.724 ns on the stage's touched endpoints and
       -0.515 ns at sign-off: its three-gate patch became nine spares in series (three buf_2, one
       buf_8, five gates), 3.2 ns from ``_17991_/Y``, because a tap gate that could not drive its
       estimated output was passed over for a cluster gate up to 106 um off. The stage still
       reported the run as done.
     - high
     - A stronger spare is weighed only within 40 um of the nearest one, which gave +0.286 ns at
       sign-off. The stage's summary now names a setup miss; the repairs still take no account
       of setup, and sign-off's slack check judges each run.
     - the base's register dry run
   * - L2
     - The tap reach takes 90% of each driver's limit and 1.4 times the Manhattan distance. The
       stage keeps 15% in hand, and 105 two-pin nets that the stage routed carried 0.260 fF a
       Manhattan um at the median and 0.371 at the 90th percentile, so a flop's Q reaches about
       31 um and a nand2_1 37 um on such a route.
     - medium
     - None to the reach. The specification says that a tap beyond about 30 um may need the
       repair's buffer, which the stage takes.
     - the dry runs' repair rounds
   * - L3
     - The reaches hold for a first change only. After one base dry run the nearest free tap
       inverter, nand2 and nor2 were 56 to 59 um from some logic cells, and 16 of 55 clusters
       hold the only XOR within 190 um of some cells.
     - medium
     - The specification says how many changes a region can take. The second-change dry run
       shows that a second change can still close where spares are left.
     - ``make check-spares`` on the dry runs' layouts; the second-change dry run
   * - L4
     - Beyond the weakest drivers that the specification named, 2,530 of 19,129 nets driven by
       logic in the base cannot carry the wire to the nearest free tap buffer at 85% (o22ai_1,
       a221oi_2, o21ai_1, xnor2_1, o221ai_1, a211oi_1, a21boi_0, nor3_1, and 26 flops' Q).
     - low
     - The stage takes another net of the same value or rebuilds the value from the driver's
       inputs. The specification names the cells.
     - the lane dry runs (``a21boi_1`` rebuilt)
   * - L5
     - K4 stands: 13 SRAM input buffers lie beyond 190 um of a cluster buffer and 107 beyond
       50 um of a tap buffer, so a change at an address bit there stops.
     - medium
     - None in this release. The buffers are repeaters that the flow places at the macro pins,
       where no spare may go.
     - ``make check-spares``
   * - L6
     - K6 had no test: no test change added a register with a set or one on a gated lane clock.
       A used spare flop stays off the scan chains, so the changed design is not full scan.
     - medium
     - Two test changes (``set_register``, ``lane_gated_register``) run as dry runs, and a
       register on parser_clk must stop. A used flop left off the chains is listed among the
       open items.
     - the dry runs; ``make metal-eco-stop`` in CI
   * - L7
     - The revision's register run released 16 held nets that lay near a remaining route
       violation, none of them at a spare pin, which the specification did not allow for.
     - low
     - The specification describes the release as implemented.
     - the revision's register dry run

The other cases held: the Liberty limits and the 90th-percentile loads repeat the reach table; a
cluster is 167.66 um2 in 16 cells and a tap group 25.02 um2 in 6 cells, which gives the budget;
the mix serves the test changes, and the 32-XOR change still stops; the touched nets' transitions
stayed at or under 0.476 ns; a buf_8 reaches 0.5 ns at about 814 um. K1 is closed for transitions
(the delay side is L1), K2 stands as written, K3 is L3, K4 is L5, K5 is unchanged, K6 is L6, and
K7 is closed.

Current density and the strap crossings
---------------------------------------

Release 1.5 adds the current density check and the stubs at the strap crossings. The change was
read again from the requirements, the specification's section Power grid and current density,
the check's scripts, the flow's grid script and the base's routed layout with the new grid. The
cases worked were the limits and their derating, the worst supply case, the signal formulas and
the nets they miss, the stubs against the kit's rules, the crossings left with one cut, the way
the check maps the analysis onto drawn cuts, the ways it could pass on a missing input, and what
the change does to the pins, feed points, outline and routing.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The check fed each strap at a square of its width around the feed point. At the east ends
       of the VSS straps the analysis has no node within it (the last lies at x 3,880.32 um), so
       all eight east VSS feeds took nothing, and the VSS figures of the first version of the
       check were wrong: 6.26 mA (370%) at lane 3's pair was an artifact, and the real worst in
       the base without stubs was VDD at a channel pair.
     - high
     - Each feed is the strap's last 10 um, and a feed point that takes under 1% of its net's mean
       fails the check. The figures of the specification and the run record come from the
       corrected check.
     - the check's case ``dead_feed`` in ``make check-current-density-cases``; every level's run
   * - M2
     - The stubs reach up to 6.4 um beyond the met5 straps, but the abstract gave met5 only as the
       strap pins, and the integration notes let the top route on met5 where no strap runs.
     - high
     - The abstract carries each stub's part outside its strap as a met5 obstruction, and the
       hand-off check requires every supply shape on met5 to be a pin or lie under one. It fails
       on the abstract without them (723 shapes uncovered).
     - ``make handoff`` at every level
   * - M3
     - The analysis joins a stub's four cuts by one resistor, and the check took them as sharing
       its current evenly. In a ladder of four cuts fed from the strap's side the nearest cut
       carries 1.54 times the mean.
     - medium
     - The limit of each resistor's cuts is divided by the largest share in a ladder of that many
       cuts fed at one end (1.56 for four via4 cuts).
     - every level's run
   * - M4
     - The exponent n = 2 is not the stronger derating. With n = 1 the factor is 0.463, and the
       worst supply cut would stand at 100% in the base and 121% in the speed grade.
     - medium
     - None to the constants, which the kit does not give. The specification states the
       sensitivity, and it is listed among the open items.
     - not covered
   * - M5
     - Each SRAM drew 6 mW at 1.60 V (3.75 mA). Sign-off counts 6.77 mW a macro at 1.80 V, its
       view's own power included, and switching current grows with the supply, so at 1.95 V a
       macro draws about 4.07 mA.
     - medium
     - Each SRAM takes its full-load figure and its view's power at 1.80 V, scaled by
       (1.95 / 1.80)^2: 3.89 to 4.25 mA in the base.
     - every level's run
   * - M6
     - A met5 piece inside a stub was judged against the stub's length as its width (a limit of
       44.26 mA where the strap allows 11.07 mA).
     - low
     - The width is that of a shape running along the piece.
     - every level's run
   * - M7
     - 11,583 non-scan nets that the workload never switches are not judged, and the 324 gated
       clock nets were taken at the workload's rate, where scan shift or a busy design runs them
       at every edge.
     - low
     - Clock nets are taken at two edges a cycle of their clock. The report gives the worst that
       an idle net would reach at one transition every 10 ns (65% in the base), and a net that the
       workload never switches is listed as not judged.
     - every level's run
   * - M8
     - The check could pass with a via array that no piece of the analysis reaches, with a via
       that no LEF defines, or with warnings in the analysis's log.
     - low
     - Each of these now fails the check.
     - every level's run
   * - M9
     - The requirements keep the project from writing its own copy of sign-off's checks.
     - low
     - Sign-off does not judge current density and leaves each supply piece's current for a check
       of the block's own, so the check stands. It runs its own analysis because the supply
       currents that sign-off writes are at the typical corner.
     - not applicable

The other cases held: the limits repeat the kit's LEF and the factor is 0.680; the RMS formula,
the two clock edges a cycle and the shift rate are right; every stub cut lies within its own
net's met4 strap (0.19 um or more) and met5 (0.31 um or more), VDD and VSS met5 keep 1.6 um
apart, no stub comes within 5 um of a macro, and sign-off's DRC and LVS pass on the new base; the
57 crossings left with one cut are all VDD on the north gap's short straps at y 950.30 um and
carry about 25 nA at the typical corner; the die, pins and feed points do not change. The
revision's and speed grade's layouts, the dry runs and the analysis's source were not read.

Crosstalk check
---------------

Release 1.6 adds the crosstalk check. Its first version was read again from the requirements, the
draft of the specification's section Signal integrity, the check's scripts, its make targets and
its outputs on the base's routed layout, with probes on the small case layout and ngspice runs of
a victim and its neighbours. The cases worked were the sides on which each bound takes its
parasitics, the clock paths and the credit for a shared tree, the extraction rules at each corner,
the glitch model on long resistive nets, the holding resistance and margins, the state-changing
classes, and the ways the check could pass or stop on its inputs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Setup was judged with the timer's credit for the tree that launch and capture share, which
       also gave back the coupling's difference on the shared nets. The two edges are a cycle
       apart and no timing windows are used, so that credit is not earned: on the base's worst
       path it was 0.391 ns, of which about 0.30 ns was coupling.
     - high
     - Setup is judged without the credit, which also gives up the derates' credit on the shared
       part; the report gives the credited figure beside it. Hold keeps the credit, since its two
       edges are one event.
     - every level's run
   * - X2
     - Each corner had one extraction (max rules at ss, nominal at tt, min at ff), so hold at ss
       and tt was never timed with the least coupling, nor setup at ff and tt with the most, and
       the glitches at ff took min-rule coupling (108 fF on one net against 123.5 fF with the max
       rules).
     - high
     - The check extracts with the max and the min rules, and every corner takes its late bound
       from the first and its early bound from the second. The glitches take the max rules'
       coupling.
     - every level's run
   * - X3
     - With no coupling in the parasitics, the case layout passed with empty lists, as an
       extraction that lost its coupling would.
     - high
     - Parasitics with no coupling, a glitch corner that judges no net and a layout with no
       state-changing net each fail the check, and the report states the threshold.
     - the case ``uncoupled`` in ``make check-crosstalk-cases``
   * - X4
     - The make target passed an option that the check no longer takes, and the device tables'
       scripts named the fast corner differently, so the targets could not run.
     - high
     - Both tables are keyed by the corner's model section, and the targets were run end to end.
     - every level's run
   * - X5
     - Antenna diodes counted as receivers and stopped the check for want of a margin, and an input
       that never switches on one side stopped it too.
     - medium
     - A diode is no receiver (its capacitance stays in the net), and an input side that never
       switches sets no limit.
     - every level's run
   * - X6
     - The lumped glitch model was not shown to bound a long resistive net: at ff, 1,335 nets have a
       wire time constant over half their fastest neighbour's edge, and a far segment with more
       coupling than the net's average can rise above the lumped peak.
     - high
     - The bound is the smaller of a charge bound (a rise on every node at the largest rate of
       switching charge over capacitance, integrated over the ramps, which no node can pass) and
       Devgan's bound with each coupling's own wire resistance from the driver. Both hold on the
       net's RC network whatever its length.
     - every level's run
   * - X7
     - An SRAM output was held by its typical view's drive resistance at ss, where its delays are
       taken at 1.95 times the view's.
     - medium
     - The resistance is scaled by 1.95 at ss. Ports and SRAM pins take the weakest margin as an
       assumption, stated with its reason.
     - every level's run
   * - X8
     - State-changing pins were matched by name without CLK_N and GATE_N, and the clock flag of a
       net was taken from one mode only.
     - low
     - Both names are matched, and a net is a clock where either mode finds it one.
     - every level's run
   * - X9
     - The report listed three paths where slack was positive, ranked coupled nets without the
       capture clock's, repeated a net across corners and levels, and a failed run left the last
       report in place for the failing case to compare against.
     - low
     - Ten paths always, the capture clock's nets ranked too, each net once at its worst, and the
       report is removed when a run starts.
     - every level's run
   * - X10
     - The holding resistance script only printed a chord at a smaller offset above the chord at
       the margin, on which the glitch bound rests.
     - low
     - It fails on one.
     - ``make device-tables``
   * - X11
     - The failing cases have no hold case, no clock branch and none on a port or an SRAM pin.
     - low
     - None. The base's and the levels' own runs miss hold on clock branches already.
     - not covered
   * - X12
     - The margin script on every input pin of the three netlists had not finished after an hour,
       since each flop's and clock gate's deck ran for minutes. The table held the kit's deepest
       static stages and the small case's inputs, every other input took its weakest margin, and a
       later full run found or4_1's D and clkinv_1's A below that margin by up to 41 mV.
     - medium
     - The margin script runs every connected input pin of the three netlists and the SRAM's
       pins from the macro's own netlist (778 pins), and the check stops on a receiver that the
       table lacks. The weakest margins are now or4_1's D low (0.628 V) and the SRAM's clk0 high
       (0.607 V) at ss.
     - ``make device-tables``; every level's run

Crosstalk analysis
------------------

Release 1.7 replaces the check's fixed factor of two and its glitch bound with switch factors from
the edges, timing windows, a credit for the derates on the shared tree and simulated glitches
judged at their width. The new version was read again from the requirements, the specification's
section Signal integrity, the check's scripts and make targets, its outputs on the base and the
small cases, with probes in ngspice and over the base's tables. The cases worked were the path
lists behind the setup credit, the glitch bounds under neighbours that do not switch at once, the
rounds of windows, the parser_clk domain, the nets skipped, the slew spans, the ports, the clock
edges kept and the failing cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The timer sorts its path list by slack across endpoints, so an endpoint's paths are not
       adjacent and the rank counted per endpoint restarts. 1,446 base endpoints had all five
       paths listed but a highest rank of 1 to 3, so the rule that the fifth path's slack bounds
       the unlisted ones never applied (worst -2.236 instead of -2.269 ns, 1,464 instead of 1,529
       endpoints below zero).
     - high
     - The bound applies wherever an endpoint has five paths listed, however they are ordered.
     - every level's run
   * - Y2
     - The charge bound took every neighbour as switching at once, yet it screened nets and capped
       simulated peaks for any timing. A two-node victim (2 kohm wire, 20 kohm holding, 5 fF
       ground and 5 fF coupling at each node, 10 ps edges) reached 0.994 V in ngspice with its
       neighbours apart, against a bound of 0.800 V.
     - high
     - The charge bound is the sum over the neighbours of V times each one's largest share of a
       node's capacitance, at most V each, which later edges can only add to. Devgan's bound
       already held for any timing.
     - every level's run
   * - Y3
     - The rounds of windows stopped when the coupling that takes a factor grew by less than 2%,
       so up to 3.4 pF of it per mode and corner on the base was never timed with its factor.
     - medium
     - The rounds stop below 0.5% growth, and at most six run. What grows in the last round is
       not timed again, which the specification states.
     - every level's run (three to four rounds)
   * - Y4
     - The pattern for registers matched the delay cells (dlygate4sd1_1), so parser_clk's fan-out
       stopped at a hold buffer and three base nets after it got core_clk windows from parser_clk
       arrivals.
     - high
     - Registers are the flops, latches and clock gates only.
     - every level's run
   * - Y5
     - Tie cells' nets were skipped without a count, among them 134 state-changing ones on the
       base (SRAM clk1 and selects, scan enables, resets).
     - medium
     - Every tie net is judged at its one held level with the tie cell's holding resistance.
     - every level's run
   * - Y6
     - Every slew was taken over 0.8 of the swing, but the cells' slews span 20% to 80%. A cell
       victim beside an SRAM output (10% to 90%) got a ratio of edges 25% low, so its factor was
       too low.
     - medium
     - A victim's edge is its slew over 0.6 and a neighbour's over 0.8, the longest and the
       shortest reading.
     - every level's run
   * - Y7
     - A port's own arrival and slew are not in the timer's pin table, so a port net's window
       missed the wire delay to the port.
     - low
     - A port net's window is widened on both sides by its wire resistance times its capacitance.
     - every level's run
   * - Y8
     - A register clock net kept only the edges whose arrival lies within the first half cycle.
       With a latency over half the period the net would have had no edge left, and every
       coupling on it would have taken the factor 1 without a message.
     - low
     - The check stops on a clock net left without an edge.
     - not triggered at any level
   * - Y9
     - The make section's header, its duplicated conditions and the pending rows still described
       the factor of two, and the specification claimed the charge bound for any timing.
     - low
     - Rewritten with the method.
     - this release's documents
   * - Y10
     - The cases showed no simulation that stops the check, no neighbour outside the victim's
       window, no foreign neighbour and no factor above two.
     - medium
     - Cases apart, foreign, faster and floating, each seen to fail or pass as it must (the
       cases of two clocks in one layout, the SRAM's falling edge, a hold miss, the path list
       behind the credit and windows that never stop growing have none).
     - ``make check-crosstalk-cases``, in CI

Waveform analysis
-----------------

Release 1.8 takes the delay changes of the worst paths' nets and every glitch from waveforms on
each victim's linear network with every neighbour, the switch factors staying as a screen. The
change was read again from the requirements, the specification's section Signal integrity, the
check's scripts, a run on the base and the small cases, with probes of the solver and of the
base's tables. The cases worked were the envelope arithmetic and its placements, the ranges over
the cycle, the driver fits on each side, the slew passed on, the assigned arcs and their derates,
the mixed timing, the stop rule and the windows after the rounds.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The switch factors are no bound on the waveform change. A source ramp of 0.3 to 0.6 ns
       behind its resistance with a 30 ps neighbour at a coupling share of 0.13 to 0.20 shifts
       its crossing by 42 to 68 ps with the neighbour placed worst, and by 20 to 25 ps with the
       coupling grounded at three times its value, because the victim recovers at the slope of
       its own ramp. A path that passes the screen is therefore not proven, and the factors'
       windows need not hold the final arrivals.
     - high
     - None in this release. Every timing item misses at every level, so no verdict rests on a
       path that passed the screen alone, and the specification and the report say that such
       a pass would not be proven.
     - open (``signoff/pending``)
   * - Z2
     - The slew passed on was measured on one waveform built from the placements that reach the
       delay bound. A neighbour that added nothing at that moment was placed wherever a tie fell,
       up to 3.9 ns early, and its bump set the first crossing: early slew changes of up to
       +3.978 ns on the min side of the ff and tt tree, and a late change of -0.205 ns.
     - high
     - Neighbours that add nothing at the bound's moment are left out of the edge passed on, and
       a late slew change is never below zero nor an early one above.
     - every level's run
   * - Z3
     - The victim's own late edge came from the timing with the coupling at its value, which can
       be faster than the final timing's (_04867_ 0.224 against 0.310 ns at ss).
     - high
     - Late victims take the slowest edge of the switch factors' timing, early ones the fastest of
       the timing with the coupling at its value.
     - every level's run
   * - Z4
     - Victims' drive resistances were lowered to the timer's slew where even a step was slower,
       which holds them more stiffly than the library does (an SRAM output from 1,132 to 321 ohm).
     - high
     - A victim keeps the library's resistance and, where a step behind it is slower than the
       timer, the step. Only a neighbour's resistance is lowered, so its edge is never slower
       than the timer's. The linear driver is compared with the cells' netlists in
       ``runs/crosstalk.rst``.
     - every level's run; the driver comparison
   * - Z5
     - After the waveform rounds the windows are not fed back. On the base 5,800 nets at ff in
       func switched beyond the windows that set their factors and placements, by up to 36 ps.
     - medium
     - Reported for the changed nets in every run, not fed back.
     - open (``runs/crosstalk.rst``)
   * - Z6
     - The SDC's early derate (0.95) scales an assigned net delay too, so an early change lost 5%.
     - medium
     - Early changes are divided by the early derate before they are assigned.
     - every level's run
   * - Z7
     - Placements are cut at 4 ns from the victim's edge on the argument that further ones only
       pull the victim back by a glitch of half the swing, which the glitch judgement does not
       cover at tt nor before the victim's edge.
     - medium
     - A change within 1 ns of the cut is taken as a whole cycle, so every path through it fails.
     - the case faster
   * - Z8
     - The glitch neighbours took the first mode's edges in both modes.
     - low
     - Each neighbour takes its fastest edge over the modes.
     - every level's run
   * - Z9
     - The specification claimed the screen as a bound, the slew passed on as slower late and
       faster early, and a comparison of the driver with the cells that the make target could
       not run.
     - low
     - Rewritten; the comparison target repaired.
     - this release's documents
   * - Z10
     - The comparison of the linear driver with the cells' netlists at the same placements read
       the early changes below the cell at all 33 receivers compared (ratios 0.62 to 0.97, down
       to 0.32 with the neighbours moved together), and three times the resistance did not close
       it on a nand2_1 (-690 against -990 ps).
     - high
     - None in this release. The early changes and every hold figure are listed as not shown to
       bound the circuit; hold misses at every level already.
     - the driver comparison; open (``signoff/pending``)
   * - Z11
     - The check takes 13 to 25 minutes a layout with the solver and the waveform rounds, over the
       ten minutes that keep ``make signoff`` near three hours, and three runs at once ran out of
       memory in the glitch phase (9.3 GB each).
     - medium
     - Six sessions of one or two threads, one call of the solver for every mode and corner, the
       neighbours' fitted edges kept between calls, glitches in batches of 300 nets. The time is
       listed.
     - every level's run; open (README)

Resets at the input port and the end of a cut block
---------------------------------------------------

Release 1.9 mends four defects of the RTL, each found with a failing case against the interface
and the specification, and changes the input FIFO's write side and the packer's block end. The
mend had an independent reading from the documents and the change alone, with a model of a
parser that samples ``s_axis_tready`` through the port's output budget and with directed
simulations of the FIFO. F1 to F4 are the defects, F5 and F6 what the reading found in the first
mend.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``s_axis_tready`` saw a core reset only through two synchronizer flops, so it stayed high
       for three ``parser_clk`` edges after ``core_rst_n`` fell, and the FIFO dropped the beats
       accepted there. With one of them a packet's first beat, the whole packet was lost
       without a status beat (72 beats in 24 resets at random phases).
     - high
     - The port closes at the second edge after the fall, and the beats accepted from the fall
       on are held and written first after the clear.
     - the bench's core reset runs
   * - F2
     - The write pointer, its Gray copy, the entry clock-gate enables and the mark bits had no
       reset but took ``s_axis_tready`` and the packet flag, which a parser reset changes at
       once, in the same cycle. A reset just ahead of an edge could advance the pointer with the
       gate closed, or mark a mid-packet beat as a packet start.
     - high
     - Every write is decided one edge after the port accepted it, from five single sampling
       flops that change only at ``parser_clk`` edges.
     - ``make check-write-side`` and its torn case
   * - F3
     - At an underrun or a parser reset, the cut lanes' partly filled beats moved between the
       beats that the last round completed (lanes 1, 0, 2, 3 where 1, 2, 0, 3 is due).
     - medium
     - The block end waits in the packer until the round's beats have moved.
     - the bench's cut block runs
   * - F4
     - Revision: a lane that lacked the word for its last symbol got end-state bit 0 when its
       state was below 2^16, since the stale word left it at 2^16.
     - medium
     - The end-state check takes the refill unit's short lanes.
     - the revision's bench
   * - F5
     - The first mend cleared ``s_axis_tready`` at once with the core reset. A parser that
       samples it through the 5.3 ns output budget took a beat with tlast as sent where the FIFO
       did not, so the next packet arrived unmarked and was discarded (every fall 0.2 to 5.2 ns
       ahead of the edge).
     - high
     - The port is one flop again, sampled alike by both sides, and the beats accepted after the
       fall are kept (F1).
     - the bench's ``core_reset_stream``, whose parser sees the port through the budget
   * - F6
     - The first mend bypassed the write side's copy of the core reset in test mode, so a core
       release alone with ``test_mode`` high raised ``s_axis_tready`` at edge 8 or 9, not 10 or 11.
     - low
     - The copy is not bypassed, since its reset pins come from ``core_rst_n`` in test mode anyway.
     - the bench's ``both_resets``, with test-mode core releases at four phases
