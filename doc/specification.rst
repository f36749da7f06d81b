Mianus-RANS specification
=========================

Mianus-RANS is one of two decoder slices in a genomic-archive decompression chip. It takes
compressed blocks from the container parser on its north side, decodes them with four rANS lanes
that each work through one contiguous segment of a block, and hands the decoded symbols to the
output writer on its south side. The model is adaptive order-1: the context of a symbol is the
previous symbol of the same lane. The block is closed flat on sky130 fd_sc_hd at 83 MHz
(12.0 ns at ss_100C_1v60) with eight SRAM macros, and as a speed grade of the same RTL at
100 MHz (section Speed grade).

The ports, packet formats and every behaviour seen at the ports are given in
:doc:`interface`. This document gives the decoding rules, the units, the timing of a round, the
memories, the clocks and resets, and the floorplan. The reference model (``model/``) follows
this document bit for bit.

Decoding rules
--------------

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - lanes (``LANES``)
     - 4 as built, 3 to 5 accepted
   * - alphabet size ``n``
     - 1 to 16 symbols, per block
   * - state ``x``
     - 32 bits, in [2^16, 2^32) between symbols
   * - probability scale ``M``
     - 1024 (10 bits)
   * - renormalization word
     - 16 bits, at most one per symbol
   * - rebuild interval
     - 2^k symbols of one context, k = 6 to 15 (default 10)
   * - contexts
     - 16 per lane (the previous symbol; 0 at a segment's start)

Decoding one symbol
~~~~~~~~~~~~~~~~~~~

Each lane holds for every context ``c`` a table of frequencies ``f[c][s]`` and cumulative
frequencies ``cum[c][s]`` (the sum of ``f[c][t]`` for t < s). Symbols at or above ``n`` have a
frequency of 0. A lane decodes one symbol from its state ``x`` in context ``ctx`` as follows:

#. ``slot = x mod 1024``.
#. ``s`` is the symbol with ``cum[ctx][s] <= slot < cum[ctx][s] + f[ctx][s]``.
#. ``x' = f[ctx][s] * (x >> 10) + slot - cum[ctx][s]``.
#. If ``x' < 2^16``, the lane takes the next stream word ``w`` and ``x = x' * 2^16 + w``;
   otherwise ``x = x'``.
#. ``ctx = s``, and the symbol ``s`` is emitted.

Every symbol of the alphabet has a frequency of at least 4, so ``x'`` is at least
``4 * 2^6 = 256`` and one word always brings the state back above 2^16.

The encoder starts each lane at ``x = 2^16``. A lane that has decoded its whole segment from a
well-formed stream therefore ends at ``x = 2^16``. The steps apply to any 32-bit state, also to an
initial state below 2^16 from a malformed stream.

Adaptive counts and the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane counts, for every context, how often each symbol was decoded in it (``count[c][s]``)
and how many symbols were decoded in it since the last rebuild (``total[c]``). After a symbol
``s`` is decoded in context ``ctx``, ``count[ctx][s]`` and ``total[ctx]`` are incremented. When
``total[ctx]`` reaches 2^k, the context is rebuilt before the lane decodes its next symbol, and
this happens on a segment's last symbol too. The rebuild is exact integer arithmetic, and the
archive encoder uses the same rule:

#. ``g[s] = count[s] >> (k - 10)`` for k >= 10, or ``count[s] << (10 - k)`` for k < 10.
#. ``f[s] = max(g[s], 4)`` for s < n, and 0 for s >= n.
#. ``m`` is the symbol with the largest ``f[s]``. On a tie the lowest symbol number wins.
#. ``f[m] = f[m] + 1024 - sum(f)``. The correction may be negative.
#. ``cum`` is recomputed from ``f``, and ``count[s]`` and ``total`` are cleared.

The counts sum to 2^k, so the sum of ``g`` lies between 1009 and 1024, and the raise to 4 adds at
most 60. ``f[m]`` is at least 63 before the correction, and the correction never takes it below
4 (the model asserts this for every rebuild).

The uniform model
~~~~~~~~~~~~~~~~~

At a block's start every context of every lane gets the uniform model and zero counts:
``f[s] = 1024 div n + 1`` for ``s < 1024 mod n``, ``f[s] = 1024 div n`` for the other symbols
below ``n``, and 0 for symbols at or above ``n``. The remainder thus goes to the lowest symbols.
With ``n = 1`` the single symbol has ``f = 1024``, the state never changes and no word is taken.

Stream word order
~~~~~~~~~~~~~~~~~

All lanes share one stream of 16-bit words. The stream first carries the initial states of the
lanes whose segment is not empty (the active lanes): the high halves of their states in lane
order, then the low halves in lane order. After that, decoding runs in rounds. In a round every
active lane decodes one symbol, and the lanes that need a word take them in lane order. A lane is
active while its segment has symbols left, so a lane that has finished takes no word and shifts
no other lane's word. An encoder produces this order by encoding the rounds in reverse, the lanes
of each round in reverse, and reversing its output.

The initial-state order lets the start of a block use the same word select as a round, with
every active lane taking one word in each of two steps. A lane-by-lane order would put lane 3's
words at window positions 4 to 7, beyond the reach of the round's select.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (instance)
     - clock
     - what it holds
   * - input FIFO (``u_input_fifo``)
     - parser_clk write, core_clk read
     - 16 entries of 34 bits (data, tlast, packet-start mark), Gray pointers, synchronizers,
       the stop handshake between the two domains
   * - packet decoder (``u_packet_decoder``)
     - core_clk
     - header parsing, shadow configuration, working configuration, discard to the next mark or
       tlast, status requests
   * - refill unit (``u_refill``)
     - core_clk
     - stream window of 2 x LANES 16-bit words, word hand-out in lane order, block-end tracking
   * - round sequencer (``u_sequencer``)
     - core_clk
     - phase counter, block start, initial-state loads, round start and stall decision
   * - lane (``g_lane[i].u_lane``)
     - core_clk
     - state, context, remaining-symbol count, active flag, seven-phase datapath, per-context
       totals, slot bank and frequency bank with their port-0 front end
   * - rebuild engine (``u_rebuild``)
     - core_clk
     - uniform model writes, count read-back, rescale, table and slot writes
   * - output packer (``u_packer``)
     - core_clk
     - symbol map lookup, 4-byte packing for each lane, beat queue, registered m_axis outputs

Every SRAM, clock gate, synchronizer and reset synchronizer is behind a wrapper module of its own
(``sram_bank``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``).

The lane round
--------------

All lanes run in lock step. A round is exactly seven cycles, P1 to P7, and every active lane
decodes one symbol in it. Stalls happen only between rounds, never inside one.

.. list-table::
   :header-rows: 1

   * - phase
     - work
     - registered at its end
   * - P1
     - slot bank address ``{ctx, x[9:5]}`` to the macro
     - (macro captures)
   * - P2
     - slot bank data after the falling edge, nibble ``x[4:2]`` gives candidate ``c``, frequency
       bank address ``{0, ctx, c}``
     - ``c``
   * - P3
     - frequency bank word ``{cum[c], f[c] - 1, f[c+1] - 1}`` after the falling edge
     - table word
   * - P4
     - ``s = c`` if ``x[9:0] < cum[c] + f[c]``, else ``c + 1``; count address ``{1, ctx, s}``
     - ``s``, ``f[s]``, ``cum[s]``
   * - P5
     - partial products of ``(x >> 10) * f[s]`` with ``x[9:0] - cum[s]`` folded in; count word
       plus one written back
     - carry-save sum
   * - P6
     - final add gives ``x'``; ``need = x' < 2^16``
     - ``x'``, ``need``
   * - P7
     - word index = number of active lanes below this one that need a word;
       ``x = need ? {x'[15:0], word} : x'``; symbol pushed to the packer
     - ``x``, ``ctx = s``

Because every frequency is at least 4, one four-slot group spans at most two symbols, ``c`` and
``c + 1``. The table word of ``c`` also carries ``f[c+1]``, so no second read is needed.
``cum[c+1] = cum[c] + f[c]``. For ``c = n - 1`` the field ``f[c+1] - 1`` is 0 and never used.

The count read in P4 and its write in P5 go to the same address. No port-0 access meets another
in one cycle, because the round fixes the cycle of each: P1 slot read, P2 table read, P4 count
read, P5 count write. The rebuild engine uses port 0 only between rounds.

P2 is the tightest path of the round: it runs from one macro's read data, valid after the falling
edge, to the other macro's address pins. ``c`` is registered at the end of P2, because the macro
model drives its read data unknown after the next rising edge.

No multicycle path is declared in the lane. The enables make most paths multicycle in fact, but
they are timed as single-cycle paths.

Round start and stalls
~~~~~~~~~~~~~~~~~~~~~~

The sequencer decides in P7 whether the next round starts in the next cycle, from what this
round will leave. Rounds run back to back when all of these hold:

- at least one lane is still active after this round;
- no rebuild is pending, including one that this round requests;
- the output packer will have room for every beat that the next round can complete;
- the window will hold at least LANES words after this round's words are taken, or it already
  holds the block's last word.

Otherwise the sequencer stalls until they hold, and then starts a round. When a rebuild is
pending, the rebuild engine serves the requesting lanes in lane order, one context each, and the
next round starts after the last one. The refill unit moves one FIFO entry (two words) into the
window in every cycle in which two places are free, so with words in the FIFO a round waits one
cycle only when it takes LANES words from a window of 2 x LANES - 1.

Block start and end
~~~~~~~~~~~~~~~~~~~

A block starts when the packet decoder accepts a block header. The shadow configuration is
copied to the working set, each lane loads its segment length, and the rebuild engine writes the
uniform model into all eight macros at once in 512 paired writes (each cycle one slot word and one
frequency word, counts cleared). The refill unit fills the window meanwhile. Then two load steps
give each active lane the high and then the low half of its initial state, in the order given
above, and the first round starts.

A block ends after the round in which its last active lane finishes, or at its start if every
segment is empty. Words left in the window are dropped. If the refill has not yet taken the FIFO
entry that carries tlast, the packet decoder discards entries up to and including it. Only then
is the next packet taken. A header is accepted only at an entry that carries the packet-start
mark.

A lane that needs a word when the window is empty and already held the block's last word has
run past the block's end. That round completes, and every lane is then made inactive. The beats
that the round completes come out first, in lane order, the final beat of a lane whose segment
ended in that round among them. Then each cut lane that holds one to three unsent symbols sends
them in one beat with tlast, in lane order. A lane that holds none sends no further beat. The status beat (underrun) follows and names the lowest
lane that lacked a word in that round. If the stream ends before the two load steps have given
every active lane its initial state, no round runs, and the status beat names the lowest active
lane that lacked a word in the first load step that ran short. A parser reset in the middle of a
block ends it the same way, with a status beat of its own code (5) that names no lane. The core
sees a parser reset at the fourth core_clk edge after the pin, or at the fifth, and the block
ends after the round in progress in the cycle that follows. A parser
reset seen after the last active lane has finished ends nothing, so the block ends normally. If
an underrun and a parser reset fall in the same round, the underrun's status beat is sent.

Throughput
~~~~~~~~~~

Four lanes give 4/7 = 0.571 symbols a cycle when rounds run back to back. The requirement is at
least 0.5 after stalls, so no more than 12.5% of the cycles may be stalls. It holds for blocks
whose segments all have the same length of at least 1,024 symbols, at a rebuild interval of 1,024
or more, with the writer always ready. The worst case is a rebuild at the end of every lane's segment:

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - 1,024 rounds of 7 cycles
     - 7,168
   * - block start (512 paired writes, header, two load steps)
     - at most 600
   * - four rebuilds of at most 96 cycles
     - 384
   * - total
     - 8,152
   * - symbols a cycle
     - 4,096 / 8,152 = 0.502

Smaller blocks or shorter intervals are decoded correctly but below this rate. A rebuild
takes 16 count reads, the rescale, and 32 paired writes (16 table words and 16 count clears
beside 32 slot words).

Memories
--------

Each lane has two ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros behind the ``sram_bank``
wrapper. Port 0 is used. Port 1 is deselected (``csb1`` high, address and clock low) by tie
cells. Each macro's ``clk0`` comes from a clock gate of its own (``sdlclkp_4`` behind the
``clock_gate`` wrapper), enabled by the bank's select and closed while ``scan_en`` is high, with
the gate's test enable tied low. ``csb0`` still follows the select, so a gate held open changes
no access (section Power).

.. list-table::
   :header-rows: 1

   * - bank
     - address
     - word
   * - slot bank
     - ``{ctx[3:0], w[4:0]}``
     - eight 4-bit symbols; nibble ``j`` (bits ``4j+3:4j``) is the symbol at slot
       ``32w + 4j``
   * - frequency bank, words 0 to 255
     - ``{0, ctx[3:0], s[3:0]}``
     - ``cum[s]`` in bits 31:22, ``f[s] - 1`` in bits 21:11, ``f[s+1] - 1`` in bits 10:0
       (0 where ``s + 1 >= n``)
   * - frequency bank, words 256 to 511
     - ``{1, ctx[3:0], s[3:0]}``
     - ``count[s]`` in bits 15:0, zero above

The kit's SRAM Liberty is typical only (1.8 V, 25 C). Sign-off scales the macro's delays by the
standard-cell library's own ratio between the corners, measured on a flop's clock-to-output and a
buffer at 0.2 ns slew and 6.9 fF: 1.95 late at ss_100C_1v60, with its setup checks, and 0.55
early at ff_n40C_1v95. The other side of each corner keeps 10%, which is what the memory
compiler's own process corners give at 1.8 V and 25 C, and hold checks keep the view's values.
The flow takes both factors at both corners. The ratio is the logic's, not the macro's, so every
timing figure that rests on the macro stays an estimate (see the run record of the SRAM derate).

Clocks, resets and modes
------------------------

``core_clk`` (12.0 ns, 10.0 ns in the speed grade) and ``parser_clk`` (13.333 ns) are
asynchronous. Only the input FIFO crosses between them. The Gray pointers, the stop handshake
and the paths from the FIFO's storage are bounded by ``set_max_delay`` of one core_clk period
with ``-ignore_clock_latency`` and ``set_false_path -hold``. The FIFO data is a qualified
crossing behind the write pointer's synchronizer.

Each reset asserts asynchronously in its own domain and releases through a two-flop reset
synchronizer. The core reset also has a reset synchronizer of its own on parser_clk, in the write
side, which it clears at once and which test mode does not bypass. A parser reset clears no core
flop. The FIFO's pointers are
cleared synchronously, each in its own domain, under a stop handshake:

#. The write side has a state ``stop``, ``clear`` or ``run``. A parser reset puts it in
   ``stop``. Nothing is written into the FIFO in ``stop`` and ``clear``, and ``s_axis_tready``
   is low in ``clear`` and from the second edge in ``stop`` on.
#. The read side is stopped while the core is in reset or while the write side is not ready
   (seen through a synchronizer). While stopped it reads nothing and clears its read pointer.
#. The write side leaves ``stop`` once its own reset has ended and it sees the read side
   stopped. It then clears its write pointer for two cycles (``clear``) and signals ready.
#. The read side resumes once it is out of reset and sees the write side ready. The write side
   enters ``run`` once it sees the read side resumed.
#. A core reset alone is seen by the write side through its reset synchronizer on parser_clk,
   which takes it from ``run`` to ``stop``.

``s_axis_tready`` is a parser_clk flop, which the parser reset clears at once. A core reset
closes it at the second parser_clk edge after its fall, since one flop (``core_stop``) samples
the write side's copy of the reset and the ready flop follows it. Beats accepted before the fall
that the core has not read are dropped with the FIFO's contents. The one or two beats accepted
from the fall on are held in two registers and written first after the clear, so the core reads
them after its release. A further core reset before then keeps those still held. The write
side's packet flag (whether the next beat starts a packet) follows every beat written, held ones
included, and only the parser reset sets it, so the tail of a packet that a core reset cut is
never marked. After any stop, the packet decoder discards
entries up to the next marked one.

A reset can land just ahead of a parser_clk edge, where flops that sample what it changes may
take the old or the new value. The write side therefore decides each write from flops that
change only at parser_clk edges. One flop each samples the port's acceptance (``beat_taken``),
the clear (``clearing``), the return to ``run`` (``running``), the parser reset (``reset_seen``)
and the core reset (``core_stop``), and a beat is written into its entry one edge after the port
accepted it, with the word held in a register since then and the mark taken from the packet
flag. So a write at a reset's assertion is whole or absent, its mark is the flag's, and the core
reads no entry that the parser did not send. The check of
the write side's structure (``make check-write-side``) covers parser_clk only. In the core domain
a core reset resets the whole domain, and the registers without reset are loaded again before
they are read (the SRAMs by the uniform model at the next block start).

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``core_rst_n`` low alone
     - the whole core domain resets: lanes, window, configuration (shadow set invalid), packer and
       m_axis outputs (``m_axis_tvalid`` low); the write side stops, drops the FIFO contents and
       holds ``s_axis_tready`` low until the core is out of reset; the parser's packet in
       progress is discarded up to its end
   * - ``parser_rst_n`` low alone
     - the write side resets and drops the FIFO contents; a block in progress ends with status
       beat 5 and a configuration packet in progress makes the shadow set invalid; beats already
       queued for output are sent
   * - both low
     - everything resets; the handshake completes after both are released

Each reset must be held low for at least three cycles of its own clock, with that clock running.
The handshake then completes on its own after release, so no longer reset is needed. Every input
stream port accepts its first beat in the first cycle in which ``s_axis_tready`` is high.

In mode ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high. With
``test_mode`` high the reset synchronizers are bypassed, so the reset pins drive the flops'
resets directly. There are eight scan chains. Chain 0 holds the parser_clk flops, chains 1 to 7
the core_clk flops, and no chain mixes clocks. The clock gates (``sky130_fd_sc_hd__sdlclkp``) on
each lane pipeline stage, on the rebuild engine's registers and on each input FIFO entry take
``scan_en`` as their test enable, so their registers shift.

The eight SRAM clock gates instead close while ``scan_en`` is high. The test program can rely on
the following:

- In shift no macro sees a clock edge, so no shifted select reads or writes a bank, and the
  banks' contents and ``dout0`` hold.
- In a capture cycle (``scan_en`` low) a bank is clocked when the scanned state selects it, and
  it is then read or written as in mode func. The banks' contents are therefore undefined after
  capture, and ``dout0`` must be taken as unknown by the pattern generator.
- A core reset and the next block start restore the banks, because a block start writes every
  word of both banks before any round reads them.

Timing constraints
------------------

The constraints are written by mode, ``constraints/func.sdc`` and ``constraints/shift.sdc``.
Both take the core_clk period from ``constraints/period.sdc``: 12.0 ns, or ``CORE_PERIOD`` where
the level sets it (10.0 ns for the speed grade). Every delay that follows the period (the scan
ports' 40% in mode func and the max delays of the crossings and resets) is derived from it. The
stream budgets (5.3 ns and 5.4 ns) are the neighbours' and stay fixed. Both modes source
``constraints/margins.sdc`` for 5% on-chip variation, the SRAM derate (section Memories) and the
transition limit.

Every net is held to a transition of 0.5 ns at every corner. The limit is meant for the SRAM
inputs. 0.5 ns is the ``default_max_transition`` of the macro's view, and its timing tables
stop at 0.04 ns, so a slower edge at a macro pin is far outside what was characterized. The
timer takes a transition limit only on the design, ports or clocks, not on pins, so the limit
binds design-wide. Each switching port-0 input of every macro (address, data, chip select and
write enable, 43 a macro, 344 in all) is driven by a ``buf_4`` placed at the pin, so that the long
wires from the lanes and the rebuild bus end in a short one. The write mask is tied and has none.
Each lane's two SRAM clock gates stand at their macros' clock pins and are driven by a repeater
between the banks, and the wire from the tree to it has a repeater every 600 um. On the release 1.0 layout the worst SRAM input edge was 1.146 ns
at ss (``din0[22]`` of lane 2's slot bank), on the layouts of ``150544f`` it is at most 0.32 ns.
The limit and the buffers cost cell area: sign-off counts 230,351 um2 for the base of release
1.0, 278,407 um2 for release 1.1 and 271,956 um2 now, since the FIFO's entry clock gates took
the place of its load muxes.

Sixteen exceptions stand in the two files, each with its reason beside it, and none is a
multicycle path. What each covers in the table was counted by sign-off on the layouts of
``150544f``, before the pair on the reset pins of the write side's copy of the core reset came
in (its two flops, mode func only). The count is of endpoints, and a ``set_max_delay`` and its
``set_false_path -hold`` cover the same ones.

.. list-table::
   :header-rows: 1

   * - exception (``set_max_delay`` of one period and ``set_false_path -hold``)
     - mode func: base, revision, speed grade
     - mode shift: base, revision, speed grade
   * - from the reset pins
     - 6, 6, 7
     - 295, 311, 294
   * - to the first stages of the FIFO's synchronizers
     - 13, 13, 13
     - 13, 13, 13
   * - from the FIFO's storage to core_clk
     - 1,759, 509, 1,759
     - 1,759, 509, 1,759

In mode func the reset pins reach only the two reset synchronizers (four flops), the
``test_mode`` bypass muxes, where case analysis ends the path, and the antenna diodes on the
reset nets. In mode shift ``test_mode`` is high, the synchronizers are bypassed, and the pins
reach the reset of every flop with one, which the revision has more of. The synchronizer
exception covers the five bits of each Gray pointer and the stop handshake's two flags. In the
table it also took the released core reset, whose copy's first flop now has a tied input.

The storage exception covers every path from a FIFO word, not only the read mux. A word holds
still for at least two core_clk cycles before it is read, so one period bounds each path from it.
In the base and the speed grade those paths go through the packet decoder's block start
(``header_accepted`` of a block header) into the registers and clock gates of every lane, which
load their segment in the same cycle: 1,759 endpoints, of which 1,224 are in the lanes. The
revision registers block start once the check words are read, so its storage paths end in the
packet decoder and the refill window: 509 endpoints. That, with the revision's added reset flops
and the antenna diodes that each layout puts on the reset nets, is the whole difference between
the levels' counts of excepted endpoints (7,690 for the base, 2,722 for the revision, 7,690 for
the speed grade, each exception counted once for setup and once for hold in both modes). On the
layouts of ``622817f`` sign-off counts 7,702, 2,742 and 7,710.

Power
-----

Power is sign-off's figure for the workload run of the testbench on the final netlist, with
extracted parasitics at the typical corner. Sign-off adds the full-load figure of the
requirements to each macro (6 mW, 7.2 mW in the speed grade), so 48.0 mW of the base and 57.6 mW
of the speed grade are a fixed budget that the design does not change. The static drop is
computed with it. The goal of release 1.2 is at most 85% of release 1.1's power at every level:
67.2 mW for the base (79.05 mW before), 68.4 mW for the revision (80.45 mW) and 80.3 mW for the
speed grade (94.46 mW).

The rest of the macros' share is the view's own. ``clk0`` carries 13.808 pJ of internal energy on
each rising and each falling edge, whatever ``csb0`` and ``web0`` are, so each macro costs
2 x 13.808 pJ a cycle whether it is selected or not: 2.301 mW at 83.3 MHz and 2.762 mW at
100 MHz. In release 1.1 the eight macros drew 18.6 mW of the base's 31.1 mW above the budget,
more than all the standard cells together. The next shares were the clock tree (4.4 mW) and the
input FIFO's 544 storage flops (1.8 mW), which took every parser_clk edge through their load
muxes. The run record of the power recovery has the table by group for each level.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each bank's clock pulses only in the cycles that select it. A round selects the slot bank once
(P1) and the frequency bank three times (P2, P4 and P5) in its seven cycles. A block start writes
all 512 words of both banks, and a rebuild reads and writes the frequency bank and writes the slot
bank between rounds. On the workload (24,022 cycles) each lane's slot bank is selected in 4,704
cycles and its frequency bank in 10,896 (``make sram-clock``), 32.5% of the macros' cycles
together. The macros' clock energy should then fall from 18.41 mW to 5.98 mW, a saving of
12.4 mW at 12.0 ns and 14.9 mW at 10.0 ns, with the gates' own power and the view's leakage
(0.14 mW) on top.

Each gate stands at its macro's clock pin, behind the lane's own SRAM clock net (section
Timing constraints), and not at the root of that net. A lane's two banks have different selects,
so one gate at the root would have to open for either and clock both macros in four of the
round's seven cycles, which doubles the macros' share. Two gates at the root would need two long
wires from the tree. The part left ungated, the lane's SRAM clock buffer and its repeaters, draws
0.17 mW for all four lanes in the base, which is the most that a gate at the root could still
save. With a gate at each pin, both banks of a lane see the same gate delay, so the half-cycle
path from slot data to the frequency bank's address keeps its two clocks matched.

The clock tree hangs each lane's SRAM clock where the frequency bank's clock pin, behind its gate,
arrives no later than the registers that take its read data. On the base's layout the macros'
clock pins arrive 3.32 to 3.44 ns after the clock port at ss_100C_1v60 and 1.18 to 1.23 ns at
ff_n40C_1v95, against 3.33 to 3.68 ns and 1.22 to 1.31 ns for the registers (``make
clock-report`` on the layout of ``622817f``).

Input FIFO entries
~~~~~~~~~~~~~~~~~~

Each of the 16 entries of the input FIFO has a clock gate enabled by a write to it. The workload
writes 1,560 words in about 21,600 parser_clk cycles, so the storage flops see about 7% of the
edges that they took before. On the base's layout of ``622817f`` the parser_clk tree reaches 683
clock pins (``make clock-report``), 544 of them the storage flops behind the 16 entry gates. The storage is one register for each entry, read through the head mux, so that the
equivalence check finds each of its flops in the RTL.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1
     - goal
     - release 1.2
     - SRAM view's own
     - FIFO storage flops
     - clock tree buffers
   * - base, 12.0 ns
     - 79.05 mW
     - 67.2 mW
     - 64.39 mW (81.5%)
     - 18.60 to 6.17 mW
     - 1.81 to 0.20 mW
     - 4.39 to 3.70 mW
   * - revision, 12.0 ns
     - 80.45 mW
     - 68.4 mW
     - 66.37 mW (82.5%)
     - 18.61 to 6.10 mW
     - 1.82 to 0.20 mW
     - 4.33 to 4.07 mW
   * - speed grade, 10.0 ns
     - 94.46 mW
     - 80.3 mW
     - 77.54 mW (82.1%)
     - 22.30 to 7.37 mW
     - 1.83 to 0.22 mW
     - 5.28 to 4.77 mW

The macros' saving matches the estimate within 0.1 mW at each level. The clock tree is now the
largest share after the macros. Its core_clk part reaches every register of the 3.9 mm strip in
every cycle, and a gate at the registers does not stop the buffers above it, so only the
parser_clk part fell, which now ends at the FIFO's 16 gates and 33 flops. The output packer's
registers (1.7 mW) and the packet decoder's shadow configuration (0.8 mW) are now the largest
shares of registers. Both load through enables on every edge, and both are left as they are in
this release, since the format revision's patch rewrites those units. Every figure rests on the
SRAM's typical view and the sign-off budget, so all are estimates.

Floorplan
---------

The die is a 4:1 rectangle, long edge east to west. The eight macros stand in one row against the
north side, turned so that their 683 um side runs north to south (416.54 um wide each), with about
15 um to the north edge for the port-1 tie cells. Each lane's slot and frequency banks face each
other across a channel of 100 um. Between lane pairs the macros stand back to back with only a few
um of routing. Lanes 0 and 1 lie west of a centre column, lanes 2 and 3 east of it.

The placement follows the data flow. Global placement fences each lane's port-0 front end
(candidate and table-word registers, nibble select, count register and increment, port mux and
the banks' clock gates) into its channel, and the rest of the lane's round into the strip under its own two banks, out to the
middle of the back-to-back gaps. The output packer is fenced into 500 x 100 um under the south
pins. The fences are found by query: a lane's registers and macros by their hierarchical names,
and a combinational cell by its fan-in, which joins a lane only when that lane's registers and
macros alone read it. The middle 800 um of the strip and the centre column take everything else:
the input FIFO under the north pins, the packet decoder, refill unit, sequencer and rebuild
engine, and the take decision that every lane reads. The lower half of the column is held to a
density of 25% while placing, since every wire between the column and the strip passes its foot. The rows between the macro row and the north edge, which hold the port-1 ties, are held to 10%
on both sides of the column, since logic there reaches the rest only over the macros' north ends.
The fences go again after global placement, so that repair and clock buffers are placed by
their loads. A buffer stands at each switching SRAM input pin. Each SRAM's clock gate is placed
just outside its macro at the clock pin, and each lane's two gates are driven by a repeater
between them, hung on the tree's branch where the macros are clocked no later than the registers
that take their read data (section Timing constraints).

Against the placer's own layout, which gathered every lane in the middle of the strip, the
data-flow placement shortens the outer lanes' macro buses from about 1.5 mm to the width of a
channel. The refill decision gains about 1.4 ns after routing and the sign-off setup slack rose
from +0.532 to +1.550 ns on the same commit, for 17% more wire and 0.56 mW less power (run record
of the data-flow floorplan). The format revision keeps the outline, pins, macros and keep-outs,
but its added logic overflowed the column's mouth by a few tracks with the lanes fenced, so its
placement is the placer's own.

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
   * - macro row width
     - 8 x 416.54 + 4 channels x 100 + centre 120 + gaps 20 = about 3,870 um
   * - core
     - 3,873 x 949 um (3.68 mm2), in a 4:1 die
   * - macro area
     - 8 x 683.1 x 416.54 um = 2.28 mm2
   * - standard-cell area measured at synthesis
     - 0.18 mm2 (0.21 mm2 with flops at their scan size), 18,563 cells

The plan gave 50 um channels. A trial global route of the first placement overflowed in them
(757 overflowed tracks, mostly met2 inside the lane 1 and lane 2 channels), because each macro
face carries about 130 port-0 nets and a 50 um channel has about 106 vertical met2 tracks. At
100 um the same placement overflowed in 41 to 70 places, so the channels are 100 um wide.

Planned size
~~~~~~~~~~~~

The plan estimated about 36,000 placed cells and 0.46 mm2 of standard cells, which at 42.5%
utilization would fill a 4:1 core around the macro row. The first synthesis of the full design
(four lanes, every unit at full size) gave 18,563 cells and 0.18 mm2, about half. No logic is
added to reach the planned size, and the requirement's utilization figure stays an open item.

The smallest outline follows from the macros. The eight macros (683.1 x 416.54 um) turned in one
row are 3,332 um wide with no channel at all, so a 4:1 core is at least 833 um high. The free
area of that core is 3,332 x 833 - 8 x 683.1 x 416.54 = 0.50 mm2, and the placed cell area of
0.23 mm2 fills 46% of it. At 42.5% the free area would be 0.54 mm2, and the core about 3,356 um
wide, which leaves about 24 um of width for all the channels together. Each lane's channel must
carry about 130 port-0 nets of each macro face, which needs tens of um (see the channel series
in the run records). Unturned macros are 683 um wide, so two rows of four are 833 um high before
any strip, and a 4:1 outline around them is wider than the single row. No arrangement of eight
macros reaches 42.5% at the measured cell area with channels that route.

LANES stays 4. LANES 5 would come nearer the estimated 36,000 cells, but it needs ten macros,
and the requirement gives eight.

Utilization is standard-cell area (logic, buffers and taps, no fill, decap or spares) over core
area less macro area, on the placed database. 42.5% for the base leaves room for the final RTL drop at 46%.
Input pins lie on the north edge, output pins on the south edge, scan and test pins on the west
edge. Signals are routed on met1 to met4. Power straps run on met4 (north to south, in the
channels and the strip) and met5 (east to west). The turned macros have their met4 supply rails
running east to west at their north and south ends, so a met5 VDD and a met5 VSS strap lie over
each pair of rails along the whole row.

The design is flat, one level, so sign-off timing is already flat timing.

Power grid and current density
------------------------------

The grid has met1 rails (0.48 um) on every row, north-south met4 pairs (1.6 um) at a 56 um pitch
in the strip and one pair in each channel and in the centre column, east-west met5 pairs
(1.6 um) at a 40 um pitch in the strip, and a met5 pair over each pair of macro rails along the
whole row and in the north gap. The met5 straps are the block's supply pins, and the chip's rails
join them at both ends (the feed points of sign-off's drop analysis). Regular met4 straps keep
50 um from a channel's pair, so the channel pairs are the only met4 that crosses the straps of
the macro row.

Sign-off does not judge current density, so the block's own check does (``make
check-current-density``). It runs on the routed layout of every level and of every metal-only
dry run, over every piece of the supply nets and every signal net, and fails above 100% of any
limit.

Limits
~~~~~~

The limits are the kit's, from the layer sections of the sky130_fd_sc_hd technology LEF (nominal
corner), where they hold at a junction temperature of 90 C. Metal limits are per um of drawn
width and cut limits per cut. li1 and licon carry none there, and are not judged.

.. list-table::
   :header-rows: 1

   * - layer
     - average (90 C)
     - average (100 C)
     - RMS
     - minimum width
   * - mcon
     - 0.36 mA
     - 0.245 mA
     -
     -
   * - met1, met2
     - 2.8 mA/um
     - 1.90 mA/um
     - 6.1 mA/um
     - 0.14 um
   * - via
     - 0.29 mA
     - 0.197 mA
     -
     -
   * - via2, via3
     - 0.48 mA
     - 0.327 mA
     -
     -
   * - met3, met4
     - 6.8 mA/um
     - 4.63 mA/um
     - 14.9 mA/um
     - 0.30 um
   * - via4
     - 2.49 mA
     - 1.69 mA
     -
     -
   * - met5
     - 10.17 mA/um
     - 6.92 mA/um
     - 22.34 mA/um
     - 1.60 um

The check holds at 100 C, the temperature of the slow corner and the highest the block is timed
at. We bring the average limits from 90 C to 100 C with Black's law, in which the lifetime goes
as J^-n exp(Ea/kT), so the same lifetime allows J100 = J90 exp((Ea/nk)(1/373.15 K - 1/363.15 K)).
The kit gives no activation energy, so both constants are assumptions: Ea = 0.9 eV, at the upper
end of what is quoted for aluminium-copper lines, which gives the stronger derating, and n = 2.
The factor is 0.680. With n = 1 it would be 0.463, and the worst supply cut would stand at 100%
of its limit in the base and 121% in the speed grade, so the margin rests on n. The RMS limits
bound the wire's heating above its surroundings rather than a lifetime at a temperature, so they
are applied as given.

Supply currents
~~~~~~~~~~~~~~~

The supply nets draw the most current at the ff_100C_1v95 corner. Switching current goes with the
supply (C V f) and 1.95 V is the highest, and leakage is highest at 100 C. The cells' power at
that corner is computed from the sign-off run's workload activity on the level's final netlist,
with the slow corner's extraction, which has the largest wire capacitance. Each SRAM draws the
requirements' full-load figure (6 mW, 7.2 mW in the speed grade) and its view's own power on the
workload, both at the nominal 1.80 V, scaled as switching power by (1.95 / 1.80)^2. That is 3.89
to 4.25 mA a macro in the base and 4.67 to 5.10 mA in the speed grade.

The check runs its own analysis of each supply net at that corner, with the kit's sheet and cut
resistances. The chip joins each met5 strap 1 um inside its ends, and the analysis takes the
strap's last 10 um there as the feed, since its nodes lie several um apart near a strap's end and
a shorter piece can hold none. A feed point that takes under 1% of its net's mean fails the check
as one that the analysis never joined. Each piece's current is judged against the average limit,
since supply current flows one way. A metal piece's width is that of the drawn strap or rail that
runs along it, and a cut piece's count comes from the drawn via array. The analysis joins an array
by fewer resistors than it has cuts, so a resistor stands for its share of the array's cuts, and
those cuts do not share its current evenly. The limit is divided by the largest cut's share in a
ladder of that many cuts between the two metals, fed at one end, which is 1.56 for four via4 cuts
on 1.6 um straps and 1.25 for a via array of five cuts under a rail.

Signal currents
~~~~~~~~~~~~~~~

Each signal net moves a charge Q = C V at each transition, with C the net's extracted capacitance
(pins and wires, slow corner) and V = 1.95 V. Its rate R is its driver pin's transitions a second
on the workload, from the sign-off run's activity. A clock net, gated or not, is taken at two
edges in each cycle of its clock (1.67e8/s for core_clk at 12.0 ns, 2.0e8/s at 10.0 ns, 1.5e8/s
for parser_clk). A scan net, one that feeds a scan data input from a driver other than a tie cell,
is taken at one transition every 40 ns shift cycle (2.5e7/s) at least. A tie cell's output never
switches.

.. list-table::
   :header-rows: 1

   * - figure
     - formula
     - limit
   * - average, as if one way
     - I = Q R
     - derated average limit, on metal and cuts
   * - RMS, a triangle as long as the driver's faster edge t
     - I = Q sqrt(4R / 3t)
     - RMS limit, on metal

The edge is the driver's output slew at the same corner. The net's whole current is taken on each
of its pieces as a bound, against the narrowest drawn width on each metal layer (a non-default
rule's width where the net has one, the default on tapered pieces) and the fewest cuts on each
cut layer. A net that the workload never switches is not judged. The report gives the worst that
such a net would reach at one transition every 10 ns, 65% in the base. On a metal-only dry run, a
net that the change made or changed was never run by the workload, so it is taken at one
transition every 10 ns at least.

Crossings
~~~~~~~~~

In release 1.4 each crossing of a met4 and a met5 strap held one via4 cut (a 1.6 x 1.6 um
crossing). The rails of the band under the macro row reach no met5 strap for 50 um (VDD) or 70 um
(VSS) above the strip's last one, and around a channel they reach no met4 strap but the channel
pair. That pair hands their current, with part of the SRAMs', to the macro row's straps through
the one cut where they cross: 2.91 mA in lane 1's VDD pair of the base, 172% of the derated limit,
and 3.50 mA (207%) in the speed grade.

Each crossing therefore has a met5 stub along its met4 strap, 1.6 um wide like the strap, with as
many rows of cuts under it as fit on the strap and clear of the other net's met5 by its 1.6 um
spacing, four at most. The stub goes away from the other net's nearest met5 strap. The cuts lie
within the met4 strap, so met4 does not change, and met5 carries no signals, so routing sees no
change. The met5 straps, the block's supply pins and the feed points keep their shapes. The stubs
reach up to 6.4 um beyond a strap, so the hand-off abstract carries each stub's part outside the
strap as a met5 obstruction. In the base, 660 crossings hold four rows and 63 three; the other
57 lie on short VDD straps of the north gap, where a second row would reach VSS, and keep one cut
with almost no current. The worst crossing then stands at 68% of its limit in the base and 82% in
the speed grade.

Signal integrity
----------------

Sign-off extracts coupling capacitance but times every net with its coupling grounded, so neither
the delay that a switching neighbour adds to a net nor the glitch that it puts on a quiet one is
judged there. The block's own check does both (``make check-crosstalk``, with ``crc-`` and
``fast-`` forms). It runs on the routed layout of every level and of every metal-only dry run,
and fails on any slack below zero or any glitch over the height that its receiver tolerates,
unless the item stands open in ``signoff/pending`` under the level's key (``crosstalk``,
``crosstalk_mianus_rans_crc`` or ``crosstalk_mianus_rans_fast``, items ``setup``, ``hold``,
``glitch_state`` and ``glitch_data``).

Coupling
~~~~~~~~

The check extracts the final layout itself, twice: with the kit's max rules, which give the most
coupling, and with its min rules, which give the least. It takes the cut resistances of the kit's
technology LEF, as sign-off does, and keeps every coupling capacitance (threshold 0 fF).
Sign-off's extraction grounds each coupling under 0.1 fF, and on the clock nets those small pieces
add up to a third of the coupling (52 of 78 fF kept on the core_clk root net of the base).

Switch factors
~~~~~~~~~~~~~~

The switch factors screen the timing. Each coupling enters the timer as ground capacitance on each
of its two nets, scaled by a switch factor that is worked out separately for each side, mode and
corner. The late parasitics (max
rules) take the factor of a neighbour switching against the net, the early ones (min rules) that of
a neighbour switching with it.

A victim edge of full-swing time tv reaches its 50% point after moving V/2. A coupling Cc then
carries the charge Cc (V/2 + dVa), where dVa is how far the neighbour moved in that time. A quiet
neighbour gives Cc V/2, the factor 1. A neighbour of edge ta switching the other way moves at most
V tv / (2 ta) within the victim's first half, and at most V, so the late factor is
1 + min(2, tv / ta). Switching the same way, it is 1 - min(2, tv / ta). The factor reaches 3 and
-1 where the neighbour is much faster, and stays near 1 where it is much slower. Kahng, Muddu and
Sarto ("On switch factor based analysis of coupled RC interconnects", DAC 2000) give factors above
two for a faster neighbour, approaching three, so a fixed factor of two is no bound. The check takes tv as the slowest slew on any pin of the victim over 0.6 and ta as the
fastest at the neighbour's driver over 0.8. The cells give slews from 20% to 80% and the SRAM from
10% to 90%, so tv is the longest reading of the victim's edge and ta the shortest of the
neighbour's. A node whose early capacitance would fall below zero is taken at zero. A neighbour
that never switches (a supply, a tie cell's output, a net without a driver) keeps the factor 1.

Timing windows
~~~~~~~~~~~~~~

A coupling takes its switch factor only where the neighbour can switch while the victim does. The
windows come from the timer of the same run: each net's earliest and latest arrival of each edge
over all its pins, at the mode and corner, with the SDC's derates and the clock tree as built.

- An arrival is the middle of an edge, so each window is widened by half the net's slowest edge.
  A neighbour's window is widened further by the setup uncertainty (0.36 ns), since the edge that
  launched it may move against the victim's. A port's own arrival is not in the timer's pin
  table, so a port net's window is widened by its wire resistance times its capacitance too.
- The windows repeat every core_clk cycle and are compared on that cycle. A window as long as the
  cycle covers all of it.
- A register's clock net matters at the edges that the rising source edge makes, which arrive
  within the first half cycle (the check stops on a clock net left without one). A net with an
  SRAM clock pin below it matters at both, because the SRAM launches its read data on the falling
  edge.
- A net that the timer gives no arrival, a parser_clk net, and every net that parser_clk's
  registers or the input stream's ports reach through logic up to the next flop, latch or clock
  gate get no window: they may switch at any moment against a core_clk net.
- The first windows come from the coupling at its value. Each round then takes its factors from
  the windows so far, times the layout again and widens each window to the new arrivals, never
  narrowing it. The rounds stop when the coupling that takes a factor grows by less than 0.5%
  between two rounds, and the check stops if that takes more than six. The layout is then timed
  once more with factors from the final windows, and the verdict comes from that timing. The
  report gives how much coupling those final windows would raise again (0.06% on the base). This
  is the usual fixed-point iteration of window-based analysis, and like it, it rests on starting
  from the windows without coupling.

A neighbour whose window does not overlap the victim's keeps the factor 1 on both sides, so its
coupling counts at its value, as sign-off counts it.

Delay change from waveforms
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets of the worst paths below zero under the switch factors are taken again from waveforms
(``scripts/coupled_network.py``, the project's own solver of a net's linear RC network in modal
form, ``scripts/crosstalk_delay.py`` for the networks and ranges). For each victim, edge and
receiver, at each mode and corner:

- The victim's network is its extraction (max rules late, min rules early) with the receivers'
  pin capacitance, every coupling grounded. Its driver is a linear ramp from rail to rail behind
  the Liberty drive resistance of the pin and edge, the ramp fitted so that the driver node's edge
  has the timer's slew there. Where even a step behind that resistance is slower, the step is
  kept, which only slows the victim. On the late side the slew is the slowest of the latest
  timing: first with the coupling at its value, then each round's, and a changed net whose
  driver has slowed by more than 1% since is taken again, so the rounds end on a fixed point of
  the edges. On the early side it is the fastest with the coupling at its value, which no later
  timing makes slower. The quiet waveform at each receiver comes from that source.
- Each neighbour's edge is taken where it couples. Its own driver, modelled the same way with the
  fastest slew that the switch factors' timing gives it in either mode, and with its resistance
  lowered where even a step behind it would be slower, drives its own network, and the waveform
  at each of its coupling nodes enters the victim's network through that coupling. The victim's source holds the victim through its resistance meanwhile.
  The network is linear, so each neighbour's noise at each receiver is computed once and shifted.
- Late: every neighbour switching against the victim is placed anywhere in its range, and the
  latest last crossing of 50% at the receiver is taken. The range is the neighbour's window less
  the victim's own, over every copy a cycle apart, cut to 4 ns on either side of the victim's
  edge. Beyond that a neighbour can only move the crossing by pulling the settled victim back
  across half the swing, a glitch that the glitch judgement fails on its own. At any moment each
  neighbour can be placed independently, so the lower envelope of each noise over its range, added
  to the quiet waveform, gives the bound, and a placement that reaches it exists. Early: the
  neighbours switching with the victim, the upper envelope and the earliest first crossing.
- The change of the receiver's crossing is added to the timer's delay of that net arc. The edge
  that the next stage sees is the victim's own with the neighbours at the placements that reach
  the bound, leaving out the neighbours that add nothing at that moment. The change of its slew
  between the library's thresholds is added to the timer's slew at the receiver, never below zero
  late nor above zero early. A receiver that the neighbours can hold across its threshold at
  every moment, or whose change comes within 1 ns of the 4 ns cut, gets a change of a whole
  cycle, so every path through it fails. The SDC's early derate applies to an assigned delay too,
  so an early change is divided by it first.

Such a net's coupling is grounded at its value in the timer, as sign-off grounds it, and its arcs
carry the changes (late on the max side, early on the min side). Every other net keeps its switch
factors. Each round takes the nets of the fifty worst paths of each check (setup with the derates'
credit, hold) that have no change yet, and times again, until the worst path of each check has a
change on every net or passes and no changed net's edge has slowed, at most eight rounds. The
verdict comes from that timing, in which every net carries either its waveform change or its
switch factors. The report gives both figures, with the switch factors alone and with the changes.

The switch factors are no bound on the waveform change, since the victim recovers from a noise
pulse at the slope of its own edge rather than by the charge behind the factors (design review
Z1: a 30 ps neighbour at a coupling share of 0.13 to 0.20 moves a 0.3 to 0.6 ns edge by 42 to 68 ps
worst placed, and by 20 to 25 ps at three times the coupling). A path that passes the screen
alone is therefore not proven. The check does not let timing pass while any coupled net keeps
its factors: where no path is below zero, it takes waveform changes on every remaining coupled net
first. No sound screen as cheap as the factors was found: the glitch screen's sums, taken as a
bound on the noise during the edge, pass half the swing on thousands of nets.

The neighbours are placed in the windows of the switch factors' timing. The final timing writes
each changed net's own windows again, and the report counts the changed nets that switch outside
the windows that placed their neighbours, with the largest excess (``runs/crosstalk.rst`` gives
the figures). That excess is not fed back into the placements.

What this leaves out:

- The driver is linear during its own edge. The comparison below runs the same circuits with the
  cell's transistor netlist as the driver. On the late side the linear model's shift is at or
  above the cell's at every receiver compared, often far above it, since the cell, fully on after
  its edge, holds its output against a neighbour that the library's resistance does not. On the
  early side it reads below the cell's at every receiver compared, so the early changes, and the
  hold figures that rest on them, bound nothing (design review Z10).
- A neighbour switching against the victim is slowed by the victim's own edge in the circuit,
  which only lowers the noise, and the model takes it at its fastest.
- Each receiver takes its own worst placements, so two receivers of one net may be bounded by
  different placements.

Setup and hold
~~~~~~~~~~~~~~

Under on-chip variation, the timer's analysis, a setup check takes the data path and the launch
clock late and the capture clock early, and a hold check the reverse. The check times both modes
at all three sign-off corners with the SDC as sign-off reads it and the SRAM's typical view.

Launch and capture share the tree down to their last common pin. For hold the two edges are one
event, and the timer's own credit for the shared part (clock reconvergence pessimism removal)
stands. For setup the edges are a cycle apart, and a shared net's neighbours may switch at one and
not at the other, so the coupling's share of the credit is not given. The derates' share is. With
the same nominal delay d on both edges of a shared stage, the launch takes at most 1.05 d and the
capture at least 0.95 d, while the timer takes 1.05 d_late and 0.95 d_early with each edge's own
coupling. The check therefore times setup without the credit and gives each path back
(1.05 - 0.95) / 0.95 times the early arrival at its last common pin (constraints/margins.sdc sets
the derates). An endpoint whose five worst paths are all listed keeps the fifth one's slack
without credit, which bounds the paths not listed.

Glitches
~~~~~~~~

A quiet net is held at a rail by its driver while its neighbours switch. Every neighbour's own
response is positive, so the glitch at any alignment is at most the sum of their peaks. The check
screens every net with that sum, taking for each neighbour the smaller of two bounds on its peak:

- Charge. A neighbour's edge puts at most Cc V on a node of capacitance C, which raises no node
  above V times the neighbour's largest share Cc / C at any node, since the wires and the driver
  only take charge away (the network is an M-matrix system).
- Current. A coupling Cc whose neighbour ramps over t injects at most Cc V / t, which reaches the
  rail through at most the holding resistance R plus the wire resistance from the driver to the
  coupling's node, which bounds its response at every node of an RC tree (Devgan's bound).

In each mode the screen also takes the sum over only the neighbours that can switch at one moment,
each window held open for ten times the largest time constant that the net can have (its holding
resistance and all its wire resistance, times all its capacitance). That rests on a single-pole
reading of the tail, which has fallen to e^-10 of its start by then.

A net that the screen does not clear is solved on its linear network
(``scripts/coupled_network.py``): the victim's extracted RC network with its receivers' pin
capacitance and its holding resistance to the rail, and every switching neighbour alone (a tie
cell's net at its one held level). Each neighbour's own edge, modelled as for the delay changes
with its fastest slew, reaches the victim through its own wires to each coupling node. The
network is linear, so the glitch for any timing of the neighbours is the sum of their responses,
each shifted to its moment. The check shifts each response anywhere within its neighbour's window
of that edge (rising for a net held low, falling for one held high) and takes, at each receiver,
the highest sum over the cycle, never above the screen's sum. That sum can pass the supply, where
the linear network no longer holds, so a figure far over 100% reads as over and no more. A
neighbour without a window may switch at any moment. State-changing nets get no relief of their
own: their glitch counts at any moment of the cycle, and only their neighbours' windows are used.
A data net's glitch counts too, since the check does not show which register samples it. No
neighbour is left out, so the check uses no threshold for one. The solver agrees with ngspice on
the same linear circuits within 0.02% of the peak (``model/test_coupled_network.py``).

A glitch of peak h and area A is judged as the rectangle of height h and width A / h, which is the
most damaging pulse of that peak and area for a receiver that acts as a first-order low-pass filter.
The limit is the height that the receiving pin tolerates for a rectangle of the next tabulated width
at or above A / h, never above the holding resistance's offset from the rail and, beyond the widest
pulse tabulated, never above the pin's DC margin.

The check runs at ff_n40C_1v95 (1.95 V, fastest edges) and at ss_100C_1v60 (1.60 V, weakest
drivers), in both modes, each with its own windows. A neighbour's edge is the fastest slew that its
driver gives in the mode at the corner, with the early parasitics and switch factors. A net whose
only receivers are antenna diodes is not judged.

Device tables
~~~~~~~~~~~~~

The kit's Liberty has no noise data, so ``make device-tables`` writes three tables into
``signoff/devices/`` from the kit's SPICE netlists and device models in ngspice, for every input
and output pin of the three netlists and of the small cases' cells (``signoff/devices/README.rst``
gives the weakest entries).

- Holding resistance (``scripts/holding_resistance.py``). For each output pin and held level, over
  every input and stored state that holds it, the output is pulled off its rail by the corner's
  largest margin, at most 0.49 of the supply, and the chord resistance there in the weakest state is
  taken. A transistor's current grows less than linearly with its drain voltage, so that chord
  bounds the resistance over any glitch within that offset. An input port is held by the SDC's
  driving cell (sky130_fd_sc_hd__buf_4), an SRAM output by its view's drive resistance, scaled at
  ss by 1.95 as its delays are.
- DC margin (``scripts/noise_margin.py``): VIL for a pin held low and VDD - VIH for one held high,
  where the pin's first stage reaches unity gain in the DC transfer, over every state of the cell's
  other inputs.
- Immunity (``scripts/noise_immunity.py``): the lowest height at which a rectangular pulse of each
  width from 10 ps to 5 ns, from the held level, moves a first-stage net of the pin by more than
  the weakest DC margin of the table, or flips a sequential cell's state.

A net is state-changing where a glitch on it changes state rather than timing: a clock net, a
clock gate's enable, an asynchronous reset or set, a scan enable and an SRAM's clock, select or
write enable, together with the nets that reach such a pin through buffers and inverters. Every
other net is a data net.

Comparison with a full simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make crosstalk-compare`` (``scripts/crosstalk_validation.py``) simulates chosen nets of the base
in ngspice with every coupled neighbour's own RC network and every switching neighbour's driver at
transistor level from the kit's netlists, free within the check's windows at the placement that
gives the highest peak or the longest delay: the worst glitch of each class, twenty nets drawn
from each class, and the three worst setup and hold paths of the check's final timing, stage by
stage with each stage's simulated input edge. ``scripts/driver_comparison.py`` runs the check's own
circuit once with the linear driver and once with the cell's netlist as the victim's driver. The
check's figure must be at or above the simulation's on every compared receiver
(``runs/crosstalk.rst`` gives what ran).

Pins and the top level
~~~~~~~~~~~~~~~~~~~~~~

The check sees the block alone, so its figures hold where the chip adds no neighbour to the
block's wires. Outside the block, the parser's and writer's nets beside the met2 pins of the north
and south edges and the test nets beside the met3 pins of the west edge are the chip's to check,
with the block's port nets as the abstract and timing views give them. Over the block, a top-level
wire on met5 would couple to the block's met4 signals, which the check does not count, so the top
level routes no signal over the block (Mianus-RANS integration notes, section Signal integrity).
An input port's driver is taken as the SDC's sky130_fd_sc_hd__buf_4.

Results
~~~~~~~

Release 1.8's check, on the layouts of release 1.5, passes the state-changing nets' glitches on
the base and the speed grade (two nets of the revision are over) and misses setup, hold and the
data nets' glitches at every level. Each miss stands open in
``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - level
     - setup, ss, func (endpoints below zero)
     - hold, ss, func / ff, func
     - state-changing glitch, worst (nets over)
     - data glitch, worst (nets over)
   * - base
     - -2.629 ns (1,700)
     - -1.442 / -0.693 ns
     - 100.0% (0)
     - 132.3% (91)
   * - revision
     - -17.721 ns (593; -3.273 ns with the switch factors alone)
     - -0.995 / -0.728 ns
     - 106.3% (2)
     - 127.1% (61)
   * - speed grade
     - -6.366 ns (3,127)
     - -2.547 / -2.598 ns (-40.257 ns at tt in shift)
     - 100.0% (0)
     - 146.9% (85)

Setup in shift passes at every level (+1.395, +2.429 and +0.802 ns at ss). The late changes
from waveforms read about as large as the switch factors', because the linear driver lets
neighbours that switch after the victim's edge pull it back through 50%, which the cells do not
allow, so they are bounds well above the cells'. The early changes read below the cells' and
bound nothing (design review Z10). The glitches of every neighbour on the victim's network read 1.0
to 1.7 times a transistor-level simulation with every neighbour switching, where release 1.7's
read 4.5 to 26 times. The three layout trials of release 1.7, judged again, are in
``runs/crosstalk.rst``.

Spare cells
-----------

Every level carries spare cells, so that a late fix can be made in metal alone once the base
layers are made. They are single kit cells, not the kit's spare-cell macro, whose fixed mix has no
flop, XOR or mux and no strong buffer. They come in two kinds of group: clusters, which hold every
function that a fix may need, and tap groups, which hold small cells close to every logic cell so
that a fix can take a signal from a small driver without breaking the 0.5 ns transition limit.

Each cluster holds:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - count
     - what a fix uses it for
   * - inverter
     - inv_2
     - 2
     - polarity, the commonest patch gate
   * - nand2, nor2
     - nand2_2, nor2_2
     - 2 each
     - any two-input function with the inverters
   * - and-or
     - a21o_2
     - 1
     - a term added to an enable or a select
   * - XOR
     - xor2_2
     - 1
     - CRC and state arithmetic, a flipped bit
   * - 2:1 mux
     - mux2_2
     - 1
     - a changed choice of data
   * - flop with reset
     - sdfrtp_1
     - 1
     - a new register (a flag delayed by a cycle)
   * - flop with set
     - sdfstp_1
     - 1
     - a new register that comes out of reset at 1
   * - buffer
     - buf_8
     - 1
     - a repaired net across a lane (about 800 um at ss within 0.5 ns)
   * - delay
     - dlygate4sd3_1
     - 1
     - hold on a new short path
   * - diode
     - diode_2
     - 2
     - antennas of new wires, since a metal-only change cannot add a diode
   * - tie
     - conb_1
     - 1
     - ties the cluster's inputs low and the flops' reset and set high

Each tap group holds:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - count
     - what a fix uses it for
   * - buffer
     - buf_2
     - 2
     - takes the signal from a small driver and drives the long wire to the patch (64 fF at 0.5 ns)
   * - inverter
     - inv_1
     - 1
     - a first patch gate beside the driver
   * - nand2, nor2
     - nand2_1, nor2_1
     - 1 each
     - a first patch gate beside the driver
   * - tie
     - conb_1
     - 1
     - ties the group's inputs low

The tap group's cells have the smallest input pins of their functions (1.7 to 2.3 fF, against
4.4 fF for the cluster's inverter, nand2 and nor2 and 6.9 fF for its buf_8), because the driver
that they load is the one with the least headroom. The buffer comes twice since every tap of a
long wire takes one. XOR, mux, and-or, flops, delay cells and diodes stay in the clusters: a fix
needs them once or twice, and their reach is a delay bound, not a transition bound.

The outputs are left open and the spares are fixed. A cluster takes 167.7 um2 in 16 cells and a
tap group 25.0 um2 in 6 cells.

The spare flops are scan flops with their scan enable and scan input tied low, and they are on no
chain. A flop on a chain would lengthen it for nothing until used, and a fix that uses one can join
it to a chain in metal. Their clock pins are tied low as well. We tried the flops on the core_clk
tree first: the builder then balanced 55 more sinks spread over the die, and at the tree stage the
lanes' bank paths lost 0.5 ns of setup slack (+0.946 against +1.457 ns). A fix that uses a spare
flop joins its clock pin to the nearest leaf net of the clock that the new register needs (section
Metal-only ECO), which costs one sink on one leaf buffer.

Placement
~~~~~~~~~

Placement follows the data flow. After the scan chains are stitched and the logic is legalized,
the flow owns each combinational cell to the region of the registers and macros that read it
(each lane's strip, each lane's channel front end, the centre column with the input FIFO and
packet decoder, the refill unit, the rebuild engine and the output packer with the ``m_axis_*``
strip). Cluster sites are placed by k-means over the logic cells, one for each 500 cells, so that
the regions get clusters in proportion to their logic. More sites are then added where a logic
cell lies farther than 125 um from a site, at the cell that brings the most others within reach.
Tap sites are placed the same way, one for each 150 cells to start, then wherever a cell lies
farther than 40 um from one. Each site is named after the region that owns most of the 50 logic
cells nearest to it.

The groups go into the gaps with the logic locked, so that no logic cell moves. Clusters are kept
out of the bus band under the macro row and out of 15 um strips beside the macros, where the
port-0 buses and the SRAM input buffers take the tracks. A cluster there in an early trial sent a
bus net round it and left a slew miss that the post-route rounds could not mend. Tap groups keep
out of the pin strips only: the registers and gates at the top of the bus band lie up to 40 um
above it, and with the band closed to them 54 such cells of the base were still short of a tap
spare within 45 um after three passes (up to 60 um).

Legalization moves a group away from its site where the gaps are full, so the flow measures the
reach again with every spare in place and adds groups where a logic cell lacks a free spare of
some function within the reach less 5 um. A second pass at placement closes the reach in every
level. Timing repair after the clock tree moves and adds cells (an inverter that repair takes as
a repeater can move several hundred um), so one more pass follows it, with the same locking.
Repeaters that the layout adds (buffers, inverters and delay cells that synthesis did not place)
and clock cells do not count as logic cells here, because a fix taps the net that they drive
anywhere along its route.

Until the post-route repair rounds are done, met1 is kept off the clusters' open outputs, so that
a metal-only change can reach them without moving a held wire. The tap groups get no such
keep-out: over their outputs too, the keep-outs took so many met1 tracks that the speed grade's
global route was left 11 tracks over in a column of the rebuild engine, and small squares over
every output left 309 violations at the detailed route.

Reach
~~~~~

Two reaches are held on the final layout by ``make check-spares``: every logic cell must have a
free cluster spare of each function within **190 um** (Manhattan) and a free tap spare of each
function within **50 um**.

The cluster reach is a delay bound. A fix that puts a spare gate into a path adds two wires:
from the existing driver to the spare, and from the spare to the load. At ss_100C_1v60 a small
driver (nand2_1) adds 10.1 ns a pF of load, and the slowest spare (xor2_2) 13.2 ns a pF. met2 and
met3 carry 0.136 and 0.215 fF a um, so a route that runs half in each costs 0.176 fF a um, and
the two wires of a spare at distance d cost (10.1 + 13.2) x 0.176 = 4.1 ps a um of d. The wires'
own resistance adds under 1% at these lengths. We let a fix spend 0.8 ns of wire, which with the
spare gate itself (0.15 to 0.3 ns) stays inside the base's setup slack of about 1.2 ns. That gives
d = 195 um, and the reach is 190 um.

The tap reach is a transition bound. A small driver must carry the wire to a tap buffer and stay
within 0.5 ns at ss, with the 10% of every limit that the release flow keeps in hand. Its own
load today is the extracted wire of its net and the pins that it drives, taken at the 90th
percentile over the base's final layout. A new wire costs 0.176 fF a um over a route 1.4 times
the Manhattan distance, so 0.246 fF a um of reach.

.. list-table::
   :header-rows: 1

   * - driver (count in the base)
     - load at 0.5 ns, ss
     - 90% of it
     - load today (90th percentile)
     - buf_2 pin
     - left for wire
     - reach
   * - nand2_1 (2,825)
     - 29.6 fF
     - 26.6 fF
     - 11.1 fF
     - 1.7 fF
     - 13.8 fF
     - 56 um
   * - sdfxtp_1 Q (2,945)
     - 33.1 fF
     - 29.8 fF
     - 16.7 fF
     - 1.7 fF
     - 11.4 fF
     - 46 um
   * - inv_1 (1,227)
     - 38.7 fF
     - 34.8 fF
     - 20.1 fF
     - 1.7 fF
     - 13.0 fF
     - 53 um
   * - fa_1 (1,620)
     - 31.8 fF
     - 28.6 fF
     - 9.1 fF
     - 1.7 fF
     - 17.8 fF
     - 72 um

The x1 gates and the flops' Q give 46 to 72 um, so the reach is 50 um. The flow places tap sites
within 40 um of every logic cell and adds groups where legalization pushed one beyond 45 um.

Neither reach covers:

- The weakest drivers. An o21ai_0 (1,013 in the base) reaches 0.5 ns at 7.5 fF and carries 3.6 fF
  already, an a21oi_1, a22oi_1, nor2_1 or xor2_1 at 11 to 15 fF with 4 to 9 fF, so they have 1.5
  to 4 fF left, which is 6 to 16 um of wire. With the stage's 15% in hand, 2,530 of the base's
  19,129 nets driven by logic cannot reach the nearest free tap buffer; besides those cells they
  are driven by o22ai_1, a221oi_2, o21ai_1, xnor2_1, o221ai_1, a211oi_1, a21boi_0, nor3_1 and 26
  flops. A fix that needs such a net takes it from another net with the same value where one
  exists, or builds the value again with spares from the driver's inputs, or the metal-only stage
  stops and names the net.
- Routes that the stage lays among held wires. Over 105 two-pin nets of the dry runs they carried
  0.260 fF a Manhattan um at the median and 0.371 fF at the 90th percentile, against the 0.246 fF
  of the derivation, so a flop's Q reaches about 31 um on such a route and a tap beyond that may
  need the repair's buffer, which the stage takes.
- The speed grade near its worst path. The grade keeps little slack at 10.0 ns, so a fix on a path
  near it has almost no wire to spend, whatever the reach.

After one change
~~~~~~~~~~~~~~~~

We ran ``make check-spares`` on every dry run's layout (run record of the dry runs). The tap
reach held for the buffers, of which a group has two, after every change and after two changes
(44 to 45 um), and it broke for the inverter, nand2 and nor2, of which a group has one: after one
change the nearest free one was 51 to 66 um from some logic cell. The cluster reach held after every change
on the base and the revision, and broke after the grade's lane change, which took the XORs of four
clusters (XOR 210 um, buffer 191 um).

A region can therefore take one change of this size within both reaches. A second change near the
first finds its small gates up to about 66 um away and, in the grade's lanes, its XOR up to
210 um. The stage then takes tap buffers, maps again where setup is missed, and stops where no
spare is in reach. It closed the packer's change after the lane change at +0.015 ns, against
+0.312 ns on the released layout, but the reaches no longer promise such a result. By count the
regions hold far more: a change of this size takes 7 to 25 spares over one to four regions, and a
lane's strip holds about 40 tap groups and 5 to 7 clusters.

Budget
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - tap groups
     - spare cells
     - spare area
     - share of placed cell area
     - farthest free spare (cluster / tap)
     - utilization without / with spares
   * - base
     - 55
     - 356
     - 3,016
     - 18,130 um2
     - 5.8%
     - 174 / 45 um
     - 21.0% / 22.3%
   * - revision
     - 63
     - 377
     - 3,270
     - 19,997 um2
     - 6.0%
     - 155 / 45 um
     - 22.3% / 23.7%
   * - speed grade
     - 59
     - 362
     - 3,116
     - 18,951 um2
     - 6.0%
     - 173 / 45 um
     - 21.3% / 22.6%

The figures are ``make check-spares`` and the floorplan check on the final layouts of ``f06df50``.
The share is of the placed cell area with taps and spares (312,386 um2 in the base). The tap
groups are about half of the spare area. Release 1.3, with clusters alone, spent 7,497 um2 in the
base.

Utilization is reported both ways, and the open item on utilization (section Planned size) is
judged without the spares. No spare is added to move that figure.

We compared the flow's own worst setup and hold slack (setup at ss, hold at ff, ns) at the tree
stage, after routing and on the final layout in three builds of each level: release 1.3 (clusters
only), the present flow with the tap groups left out (one group in place of about 360, settings
changed in a scratch copy) and the present flow. The runs without tap groups used the earlier
10% limit margin, which bears on the final column only.

.. list-table::
   :header-rows: 1

   * - level, build
     - tree
     - routed
     - final
   * - base, release 1.3
     - +1.477 / +0.101
     - +1.274 / +0.063
     - +1.242 / +0.093
   * - base, no tap groups
     - +0.997 / +0.102
     - +0.508 / +0.065
     - +0.041 / +0.108
   * - base, tap groups
     - +1.467 / +0.101
     - +1.084 / +0.083
     - +1.042 / +0.100
   * - revision, release 1.3
     - +1.210 / +0.100
     - +1.203 / +0.089
     - +1.214 / +0.092
   * - revision, no tap groups
     - +1.267 / +0.101
     - +1.141 / +0.086
     - +1.140 / +0.098
   * - revision, tap groups
     - +1.156 / +0.102
     - +1.137 / +0.087
     - +1.139 / +0.088
   * - speed grade, release 1.3
     - +0.713 / +0.102
     - -0.121 / +0.070
     - +0.096 / +0.117
   * - speed grade, no tap groups
     - +0.401 / +0.100
     - -0.134 / +0.081
     - +0.093 / +0.093
   * - speed grade, tap groups
     - +0.461 / +0.104
     - -0.187 / +0.082
     - +0.039 / +0.111

The worst paths differ from build to build (the grade's at the tree stage runs from
``m_axis_tready`` into the packer's queue count, which timing repair rebuilds differently each
time), and a build without tap groups comes out worse than one with them as often as better, so we
read the spread as placement noise rather than a cost of the spares. It is not zero, though, and
sign-off shows it: against release 1.3 the base lost 0.163 ns of setup and the revision 0.076 ns
and 0.015 ns of hold, while the grade gained 0.037 ns.

.. list-table::
   :header-rows: 1

   * - level
     - setup at ss, release 1.3
     - setup at ss, tap groups
     - hold, release 1.3
     - hold, tap groups
   * - base
     - +1.394 ns
     - +1.231 ns
     - +0.092 ns
     - +0.097 ns
   * - revision
     - +1.253 ns
     - +1.177 ns
     - +0.092 ns
     - +0.077 ns
   * - speed grade
     - +0.251 ns
     - +0.288 ns
     - +0.119 ns
     - +0.116 ns

The sign-off figures are ``signoff run --only slack,electrical`` on the layouts of ``f06df50``.

Metal-only ECO
~~~~~~~~~~~~~~

``make metal-eco ECO_CHANGE=tests/cases/eco/NAME.patch`` (``crc-metal-eco`` and ``fast-metal-eco``
for the other levels) carries an RTL change onto the spares of a level's released layout:

- The level's RTL with the change is synthesized by the flow's own script.
- The changed registers, outputs and macro inputs are found by simulating both netlists, the
  released one and the new one, on 65,536 random patterns from the same register and port values.
  Synthesis restructures the whole netlist for a one-line change, so gates and nets are matched
  by value, not by name or structure. The new netlist's cone of each changed endpoint is walked
  back until it meets a net whose value an existing net already has, and the gates left are the
  patch. The edited netlist is simulated again beside the new one on patterns of another seed.
  Where an endpoint differs, its first eight failing patterns join the search's and the search
  runs again, at most three times with a fresh seed for each check, because a rare case (a state
  compare, say) can be missing from every search pattern. A match by value is no proof, so the
  stage proves the result against the changed RTL with the equivalence check, and sign-off's
  equiv and rtl checks judge it again.
- The patch is decomposed onto the spare functions and each gate is mapped onto a free spare of
  its function within 190 um of the pins that it joins. Among the spares in reach, the one that
  adds the least load to the nets that it reads and can still drive its own output wins, so a tap
  spare is taken beside a small driver and a cluster spare where the output is heavy.
- Every net that gains pins is checked against the transition limit before anything is edited.
  Its load is the released layout's extracted wire, the pins that it drives and the new wire
  (0.176 fF a um over 1.4 times the added tree length), and its driver's limit is the load at
  which the output edge reaches 0.5 ns at ss, with 15% kept in hand. A net over it takes, in this
  order: another existing net with the same value whose driver has room, a tap buffer within 50 um
  of the driver that drives the new pins, a tap buffer there followed by cluster buffers nearer the
  pins, or the value rebuilt with spares from the weak driver's own inputs. Where none serves, the
  stage stops and names the net, its driver and the nearest free buffer spare. The mapping on a
  placed layout (``make metal-eco-map``, run in CI) has no extraction, so there the check only
  reports.
- A new register maps onto a spare flop: the reset flop, or the set flop for a register with an
  asynchronous set. Its clock pin joins the leaf net of its clock with the nearest pin, leaving
  out nets that also drive clock buffers: the ungated core_clk tree, or the tree behind a lane's
  clock gate for a register on a gated lane clock, for which the spare flop nearest that tree's
  registers is taken. A register on
  parser_clk stops the stage, because no spare lies in the input FIFO's write domain and a spare
  elsewhere would need a new crossing.
- Where no free spare of a function lies within reach, the stage stops and names the gate and the
  region. It never places a cell.
- The edit rewires pins only: no cell is added, removed, resized or moved, which the edit checks.
- The touched nets are routed in a scratch session in which every other net is special wiring,
  so that the router cannot move it, and their wires are spliced into the DEF. The splice fails if
  any other net's wiring or any cell differs. A held net is released for the route only where it
  leaves a used spare pin no access point, or where a violation of the route stays beside it (a
  short of a touched net, often by a tap group's tie net, first within the spacing, then within 1
  and 2 um), and every such net is listed in the run's report.
- After extraction, misses on the touched nets are repaired with spares only, in up to four
  rounds: a spare diode for an antenna, a spare delay cell for hold, and for a slew or load miss a
  tap buffer within 50 um of the driver that takes the far loads (a cluster buf_8 where a buf_2
  would be over its own limit), or the signal taken from a buffer that the net already drives.
  The rounds end with every touched net within the limits, or the stage stops and names the net,
  its driver and the nearest free buffer spare.
- The repairs take no account of setup. Where the routed change still misses setup on its
  touched endpoints, the stage maps the patch again and repeats the edit, route and repairs: first
  a stronger spare is weighed only within 40 um of the nearest one, so that a chain of gates does
  not run between regions, then every spare in reach is weighed, then the nearest spare is always
  taken. The last mapping stands, and sign-off's slack check judges it.
- The GDS, netlist and SPEF follow, and the new netlist is proved equal to the changed RTL.

``ECO_AFTER=FIRST`` runs a second change on the layout of an earlier dry run of the same level,
in the folder ``FIRST_then_SECOND``: its RTL is the first change's with the second patch applied,
its spares are those still free there, and its patch estimates read the first run's SPEF.

Sign-off judges each change through ``signoff/LEVEL_metal_eco.toml`` with ``-D change=NAME``:
``[frozen]`` keeps the base layers, ports, pins, pin order and outline of the released DEF, for a
second change too, ``files.synth`` is the new synthesis and the design's sources are the changed
RTL. It needs no ``except``: a used spare flop joins an existing leaf net of the tree, so the tree
gains a sink but no cell, and ``base_layers`` already holds every cell of the tree in its place.
``make metal-eco-signoff`` runs each check that bears on the layout and its logic in a run of its
own. The bench, coverage and mutants judge a design change rather than the stage, and power and IR
drop judge the released layout, so they are left out.

RTL freeze and outline
----------------------

The RTL is frozen at commit ``6cedb44``. A later change needs a reason from a report, a review or
a failing test. The outline was declared with it as a die of 3,893.44 x 990.08 um, and it is now
part of the specification's limits: a die of at most 3,855,000 um2 whose width is 3.96 to 4.04
times its height, since the die is the rectangle between the two neighbours. The die is
3,892.98 x 971.04 um (3.7802 mm2, 4.009:1) and the core 3,872.74 x 949.28 um, with 10.12 um and
10.88 um of margin on each side. The macro row with 100 um channels sets the width, and the die's
4:1 ratio the height, rounded down to whole rows. The final drop keeps this outline, the pins and
the macro placement.

Format revision
---------------

The next archive format revision adds three checks to every block: a CRC-32C over each lane's
decoded segment, a check that each lane ends its segment in the encoder's initial state, and an
error trailer beat on the output stream. The base tapes out without it. The revision is a second
configuration of the same top module, ``mianus_rans`` with the same ports, delivered as an RTL
patch in ``eco/`` and closed as the sign-off level ``mianus_rans_crc`` in the base's outline,
pins and macro placement. The ports and beats are given in :doc:`interface` (section Format
revision).

Check words
~~~~~~~~~~~

In the revision a block packet carries, between its header and its stream words, ``LANES`` check
words of 32 bits, one beat each, lane 0 first. Each holds the expected CRC-32C of that lane's
segment. Every lane has one, also a lane whose segment is empty. The block starts when its header
is accepted, as in the base. The check words are cleared to 0 then, and the packet decoder reads
them next and keeps them in the working set with the segment lengths. The refill unit takes the
packet's entries only after the last check word, so the stream words follow exactly as in the
base. A tlast that the packet decoder reads among the check words ends the packet, and nothing
further is discarded for it.

CRC
~~~

The CRC is CRC-32C (Castagnoli): polynomial ``0x1EDC6F41``, input and output reflected (the
register shifts right with ``0x82F63B78``), initial value ``0xFFFFFFFF`` and final XOR
``0xFFFFFFFF``. Its check value, over the nine ASCII bytes ``123456789``, is ``0xE3069283``. It
covers the output bytes of the lane's segment, one byte a symbol, mapped through the block's
symbol map, in decoding order: exactly the bytes that the lane's symbol beats carry. The CRC of
an empty segment is ``0x00000000``. The check word holds the CRC as a 32-bit number, bit 0 of
the CRC in bit 0 of the word.

End state
~~~~~~~~~

The encoder starts every lane at ``x = 2^16``, so a lane that decodes its whole segment from a
well-formed stream ends at ``x = 2^16`` after its last symbol's renormalization. The revision
compares each lane's state with ``0x00010000`` after the round in which its segment ends. A lane
with an empty segment has no state to compare and never fails this check.

Trailer
~~~~~~~

Every block that starts, that is every block header accepted while the shadow set is valid,
ends with exactly one trailer beat. It carries two masks with one bit a lane (bit ``i`` for lane
``i``): the CRC mask and the end-state mask. A block is in progress from its header until its
trailer is queued.

.. list-table::
   :header-rows: 1

   * - lane
     - CRC bit
     - end-state bit
   * - segment ended
     - CRC differs from the check word
     - state differs from ``2^16``
   * - segment cut: still active when an underrun or a parser reset ended the block, or the lane
       that lacked a word in the round of an underrun
     - 1
     - 1
   * - segment empty
     - check word not 0
     - 0

A lane whose segment ends in the round that an underrun or a parser reset ends, and that took
the word it needed, has ended, and is compared as usual. A clean block gives a trailer with both
masks 0. The masks are sent as the interface gives them, beside a code of their own (6), so that
a writer that reads only ``m_axis_tuser[1]`` sees a code that no status beat uses.

The trailer is the block's last beat: it follows the block's symbol beats and, for a block that
an underrun or a parser reset ended, the status beat. A packet that does not start a block (a
configuration packet, a block packet without a valid configuration, an unknown type) gives no
trailer.

A block packet that ends before its last check word leaves the missing check words at 0. If every
segment is empty the block then ends normally. Otherwise it ends as an underrun at the block's
start: no round runs, status beat 1 names the lowest lane whose segment is not empty, and every
such lane is cut. A parser reset while the check words are read ends the block at its start
with status beat 5, even if every segment is empty, and every lane whose segment is not empty is
cut.

A parser reset ends a block as section Block start and end gives. A reset near a block's last
round can therefore end the block normally or with status beat 5, depending on the phase between
the clocks. Either outcome follows the table above.

The packet's last beat bounds the stream. Its upper word, the pad of a packet with an odd number
of stream words, counts as a stream word: a lane that takes it has no underrun, and its end state
shows the fault.

Units in the revision
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - packet decoder
     - reads the ``LANES`` check words after the header into the working set
   * - lane
     - compares its state with ``2^16`` when its segment ends and holds the result for the block
   * - CRC unit (``u_crc``, beside the packer)
     - one CRC-32C register a lane, updated with the mapped byte of each symbol that the lane
       pushes, one byte a cycle; compares with the check word at the segment's end
   * - output packer
     - queues the trailer beat after the block's last beat
   * - round sequencer
     - ends a block only after the trailer is queued

The CRC register of a lane updates in the cycle after the lane pushes its symbol in P7, so each
lane has seven cycles for one byte and the update is a single 8-bit step of the reflected CRC.
The revision adds about 8% to the base's logic, beside the packer, in the strip that the base
leaves around it. Block start takes ``LANES`` more FIFO reads, within the 600-cycle budget of
the throughput table, and a block takes one more output beat. The utilization figure of the
requirement for the revision, 46%, is missed as the base's 42.5% is (section Planned size): at
about 8% more cell area the revision comes near 19% of the same outline, and the miss stays an
open item of its own.

Speed grade
-----------

The speed grade is the base at 100 MHz for the same slot in the chip: core_clk at 10.0 ns at
ss_100C_1v60, hold at ff_n40C_1v95, and everything else as the base. It is the sign-off level
``mianus_rans_fast`` with limits of its own. The RTL, the testbench, the test cases, the floorplan,
the pins and the macro placement are the base's, and the layout starts from the base's
floorplan with its cells taken out, like the revision's. parser_clk, the stream budgets, the
uncertainties, scan shift at 25 MHz and the layers stay as they are. Each SRAM counts 7.2 mW at
full load for the static drop, the base's 6 mW scaled with the clock. The lane keeps its
seven-cycle round, and the workload still gives 0.5126 symbols a cycle, since the bench counts
cycles.

No unit changed for the grade. The first placed trial at 10.0 ns (the flow of release 1.0,
with the period set to 10.0 ns) had no endpoint below 0 at placement, where clocks are ideal,
and after the tree and global routing ten endpoints failed, all in the rebuild engine (WNS
-0.647 ns, TNS -3.278 ns, from ``u_rebuild.index`` through the slot-word select to
``u_rebuild.bus_slot_data``). The timing repair on the routed wires closed them, and sign-off's
slack and electrical checks passed on that layout at 10.0 ns with +0.358 ns. The changes that the grade brought (the 0.5 ns transition
limit, the SRAM clock repeaters, repeated rounds of repair after routing) serve every level,
and the base and the revision were closed again with them. The run record of the speed grade
gives the trials.

Period budget
~~~~~~~~~~~~~

A lane's round is seven cycles, and each phase has one period, except the two SRAM reads, whose
data leaves the macro after the falling edge and must reach its register, or the other macro's
address, by the next rising edge. The table gives the worst path of each phase at ss_100C_1v60
with the SRAM's delays and setup scaled by 1.95, on the grade's layout of ``fbe060d``. The
clock columns are the capture clock's arrival less the launch clock's, with the reconvergence
credit. A negative figure means the capture register is clocked earlier.

.. list-table::
   :header-rows: 1

   * - phase, path
     - time
     - clock to output
     - logic and wire
     - setup
     - uncertainty
     - clocks
     - slack
   * - P1, port mux to slot bank address
     - 10.0
     - 0.847
     - 5.533
     - 0.201
     - 0.360
     - -0.372
     - +2.687
   * - P2, slot bank data to frequency bank address
     - 5.0
     - 0.860
     - 3.262
     - 0.201
     - 0.360
     - +0.175
     - +0.494
   * - P2, slot bank data to candidate
     - 5.0
     - 0.843
     - 2.167
     - 0.458
     - 0.360
     - +0.159
     - +1.331
   * - P3, frequency bank data to table word
     - 5.0
     - 0.818
     - 0.707
     - 0.467
     - 0.360
     - +0.040
     - +2.688
   * - P4, table word to symbol, frequency and cumulative
     - 10.0
     - 0.893
     - 7.910
     - 0.442
     - 0.360
     - -0.117
     - +0.278
   * - P4, table word to count address
     - 10.0
     - 0.947
     - 8.107
     - 0.201
     - 0.360
     - -0.253
     - +0.132
   * - P5, frequency to carry-save sum
     - 10.0
     - 0.738
     - 7.401
     - 0.431
     - 0.360
     - -0.183
     - +0.886
   * - P6, carry-save sum to x'
     - 10.0
     - 0.736
     - 7.873
     - 0.425
     - 0.360
     - -0.092
     - +0.513
   * - P7, lane 0's need bit to lane 1's state
     - 10.0
     - 0.754
     - 6.820
     - 0.258
     - 0.360
     - -0.211
     - +1.596

The table is from the grade's layout of release 1.1. On the layout of ``150544f``, with the SRAM
clock gates, the grade's worst path is P4's table word to ``frequency`` in lane 0 (+0.342 ns at
sign-off), and no path into or out of a macro is among the five worst core_clk paths, which end
at +0.495 ns, so the P2 row to the frequency bank's address has more than that. The P2 row is the
one that sign-off reported for release 1.1. The others come
from a timing report on the flow's own extraction of the same layout with sign-off's derates,
which reads up to 0.3 ns worse than sign-off's extraction (+0.132 ns against +0.440 ns on the
count address). In the half-cycle reads the SRAM's clock to output, 0.84 to 0.86 ns after the
derate, takes less than a fifth of the 5 ns. The nibble select and the address mux take the
most, about 2.6 ns of logic, and the buffers at the macro pins about 0.35 ns. The macros' clock
is built to arrive no later than the lane registers' (section Floorplan), and the clocks column
shows it within 0.18 ns. In the full-cycle phases the logic runs to 7.4 to 8.1 ns, so the P4
resolve and count address, the carry-save tree of P5 and the final add of P6 are the phases
that a faster grade would have to split first. P7's need bits cross from lane to lane, about
1 mm a lane, and spend 6.8 ns in the chain of repair buffers along that wire.
