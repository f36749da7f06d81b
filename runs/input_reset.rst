Resets at the input port, a cut block's end and the revision's end state
=========================================================================

Release 1.9 mends four defects of the RTL and lays out all three levels again from it. The
outline, pins and macro placement are those of the base, and every level was closed and signed
off on the new layouts.

The defects
-----------

Each was first shown with a failing case against the interface or the specification.

- A core reset reached ``s_axis_tready`` through two synchronizer flops on ``parser_clk``, so the
  port took up to three beats after ``core_rst_n`` fell, and the stop handshake then dropped them
  with the FIFO's contents. Where one was a packet's first beat, the whole packet was lost
  without a status beat.
- The FIFO's write pointer, its Gray copy, the 16 entry clock-gate enables and the mark bits had
  no reset, and took ``s_axis_tready`` and the packet flag, which the parser reset clears or sets
  at once, in the same cycle. A parser reset just ahead of an edge could advance the pointer with
  the gate closed, or store a mid-packet beat as a packet start.
- At an underrun or a parser reset, the packer marked the cut lanes' partly filled beats
  complete while beats of the last round still waited, and its mover takes the lowest complete
  lane first, so the order came out 1, 0, 2, 3 where the interface gives 1, 2, 0, 3.
- In the revision, a lane that lacked the word for its last symbol got end-state bit 0 when its
  state entering that symbol was below 2^16, since the stale word then left it at 2^16.

The bench shows the last two on the RTL of release 1.8 (commit ``926c480``), and the
write-side check the second:

.. code-block:: text

   mismatch at output beat 13 of cut_order: expected 021100000046 (tuser 0 tid 2 ...), got 00110000002f (tuser 0 tid 0 ...)
   mismatch at output beat 6 of cut_order.lanes5: expected 041700464343 (tid 4 ...), got 001700454141 (tid 0 ...)
   mismatch at output beat 4 of last_word: expected 301f04040006 ..., got 301f00040006
   WRITE SIDE FAIL: 42 of 570 endpoints reach an asynchronous source, 0 samplers, 3 errors

The bench's check of the input port at a core reset then took the rule that no beat is accepted
from the fall (``input beat accepted at parser_clk edge 1 after core_rst_n fell``, three a reset).

The mends
---------

The first mend (commit ``0a6e4aa``) cleared ``s_axis_tready`` at once with the core reset,
through a reset synchronizer of the core reset on ``parser_clk``. An independent reading of it
found that a parser that samples the port through its 5.3 ns output budget can take a beat as
sent where the FIFO, which samples the same net at once, does not. With tlast on that beat, the
next packet arrived unmarked and was discarded whole, for every fall from 0.2 to 5.2 ns ahead of
the edge in a simulation with such a parser. A port that changes between edges cannot be seen
alike by both sides, so the second mend (commit ``8307430``) took the other outcome that the
requirements allow: every beat that the port accepts is kept and decoded.

- ``s_axis_tready`` is one ``parser_clk`` flop again. One flop (``core_stop``) samples the write
  side's copy of the core reset, and the port closes at the second edge after the fall. The one
  or two beats accepted from the fall on are held in two registers and written first after the
  clear, with their marks from the packet flag. With the same parser model both beats after the
  fall were read after the release with the right marks, at falls 0.2, 2, 5, 8 and 12 ns ahead of
  the edge. The bench's ``core_reset_stream`` now makes that check at 24 falls a run, and it
  fails on a FIFO with the port cleared at once (``output beat 0 since core reset 16: expected
  ... status 4 ..., got ... status 3``).
- Every write into the FIFO is decided one edge after the port accepted it, from five single
  sampling flops (``beat_taken``, ``clearing``, ``running``, ``reset_seen``, ``core_stop``) and a
  word register loaded on ``s_axis_tvalid``. The fullness count includes the beat in flight and
  the held beats. The release edges are unchanged.
- The packer holds a block end that meets beats of the last round until they have moved.
- The revision's end-state check takes the refill unit's short lanes, and its trailer also waits
  for a held block end.

The same reading found that the first mend's copy of the core reset was bypassed in test mode,
which gave a core release alone edge 8 or 9 instead of 10 or 11. The copy is not bypassed now.

Layouts
-------

Each level ran the whole flow from synthesis on the new RTL (eight threads, three levels side by
side). A metal-only change was not an option: the write side's new flops are on ``parser_clk``,
and no spare lies in the FIFO's write domain (the stage's stop case ``fifo_write_register``). The first layout of ``0a6e4aa`` failed sign-off three ways, all mended before the layouts
below:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset.stage2 (core_clk) to u_input_fifo.u_core_reset_sync.stage2 (parser_clk)
   fail nets: 1 nets break an antenna rule: net11445 on met3 at _20831_/A1 (ratio 400.00, at most 400.00)
   fail output_setup/shift/ss_100C_1v60: -5.7603 ns (at least 0), core_rst_n to s_axis_tready

- The crossing is the core reset into its new reset synchronizer, now listed as a reset crossing
  at every level.
- The router's own antenna check passed ``net11445``, which sign-off read at exactly its limit.
  The ECO stage now puts diodes on routed nets within 10% of a ratio limit as well.
- The shift path ran through the cleared port and the test-mode bypass. It went with the port
  cleared at once.

The first whole runs on the layouts of ``622817f`` gave SIGNOFF PASS for the base and the
revision. The speed grade's passed every check of the layout and failed the bench, coverage,
mutants and gate-level items, because its bench was the intermediate one of ``688da2a``, which
asked for the port closed at once. The whole runs with the release's bench follow below. Figures
before are release 1.5's layouts (``eb2c674``), after are the layouts of ``622817f``:

.. list-table::
   :header-rows: 1

   * - figure
     - base before, after
     - revision before, after
     - speed grade before, after
   * - setup at ss in func / shift
     - +1.345 / +3.335, +1.270 / +3.644 ns
     - +1.031 / +4.489, +0.682 / +3.547 ns
     - +0.088 / +2.502, +0.383 / +2.353 ns
   * - hold at ff
     - +0.101, +0.120 ns
     - +0.101, +0.105 ns
     - +0.094, +0.117 ns
   * - cells at synthesis
     - 18,580, 19,029
     - 19,400, 19,853
     - 18,883, 19,234
   * - cell area (sign-off)
     - 292,268, 297,703 um2
     - not compared, 313,813 um2
     - not compared, 299,881 um2
   * - power on the workload (estimate)
     - 64.6, 65.1 mW
     - 66.3, 67.1 mW
     - 77.3, 77.7 mW
   * - static IR drop (estimate)
     - 1.74%, 1.76%
     - 1.79%, 1.83%
     - 2.08%, 2.10%

The write side's new registers (the word register, two held beats, five sampling flops) and the
packer's held block end add about 450 cells at synthesis. The grade's setup slack grew by
0.295 ns on a layout that the same flow made from the new netlist, which says more about the
spread between layouts of one flow than about the change.

Whole sign-off runs with the release's bench, with ``--record``, on the same layouts: SIGNOFF
PASS at every level (base 29 passed; revision 30; speed grade 30; the rest not applicable). The
revision's first such run was killed when the machine ran out of memory with the crosstalk checks
beside it, and it ran again alone. Coverage and mutants:

.. code-block:: text

   SIGNOFF PASS mianus_rans: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mianus_rans_crc: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mianus_rans_fast: 30 passed; not applicable: rebuilt, levels, faults, record
   coverage lines 98.5%, 98.9%, 98.5%; branches 98.7%, 99.1%, 98.7%
   mutants all 29 of 30 at each level (survivor: held_count_next bit 1 inverted); control 18 of 20
   (the two clock-gate enables of lane 0's u_table_gate and lane 2's u_symbol_gate)

Seven of the eight metal-only dry runs pass their 16 checks on the new layouts; the revision's
register change stops at the stage's self-check (run record of the dry runs). Not run for this
release: ``make signoff`` from a clean checkout, the crosstalk check's failing cases beyond those
in CI, and current density and crosstalk on the dry runs.

