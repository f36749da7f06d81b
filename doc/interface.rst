Mianus-RANS interface
=====================

The block has one 32-bit AXI4-Stream input on ``parser_clk`` and one 32-bit AXI4-Stream output on
``core_clk``. This note gives every port, the packet formats, the output beats, and the outcome
wherever two requests can meet on one resource. Everything here can be checked at the ports with
the reference model in ``model/``. Names and rules of the decoding itself are in
:doc:`specification`.

Ports
-----

``LANES`` is 4 as built. ``TID_WIDTH`` is ``$clog2(LANES)``, 2 at four lanes and 3 at five.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``parser_clk``
     - in
     - 1
     -
     - input stream clock, 75 MHz
   * - ``parser_rst_n``
     - in
     - 1
     - async
     - write-side reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - parser_clk
     - packet beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - parser_clk
     - beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - parser_clk
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - parser_clk
     - beat accepted when high with ``s_axis_tvalid``
   * - ``core_clk``
     - in
     - 1
     -
     - decoder clock, 83 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``m_axis_tdata``
     - out
     - 32
     - core_clk
     - up to four symbol bytes, or a status word
   * - ``m_axis_tkeep``
     - out
     - 4
     - core_clk
     - valid bytes, from byte 0 upward
   * - ``m_axis_tid``
     - out
     - TID_WIDTH
     - core_clk
     - lane that the beat belongs to
   * - ``m_axis_tuser``
     - out
     - 2
     - core_clk
     - bit 0: first beat of a lane's segment; bit 1: status beat
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a lane's segment, and every status beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - writer accepts the beat
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers; low in functional mode
   * - ``scan_in``
     - in
     - 8
     - chain 0 parser_clk, 1 to 7 core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - as ``scan_in``
     - scan chain outputs (low in the RTL, stitched in the layout)

Both streams follow AXI4-Stream. Once ``m_axis_tvalid`` is high, the beat and its sideband hold
until ``m_axis_tready`` is high at a rising edge of ``core_clk``. After a core reset, every
``m_axis`` output is low until the first beat. Between beats, ``m_axis_tdata`` and the sideband
keep the last beat sent. ``s_axis_tready`` may go high
or low in any cycle, independent of ``s_axis_tvalid``.

Packets
-------

The input carries packets. A packet ends at the beat with ``s_axis_tlast`` high. The first beat
of a packet is its header, and bits 31:24 of the header give the packet type.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

It has exactly ``1 + LANES + 4`` beats and sets the shadow configuration, which the next block
packet copies to its working set.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 31:24
     - type, ``8'hC0``
   * - 0
     - 19:16
     - alphabet size minus 1 (``n - 1``)
   * - 0
     - 11:8
     - ``k``, log2 of the rebuild interval, 6 to 15
   * - 0
     - 7:0
     - number of lanes described, must equal ``LANES``
   * - 1 to LANES
     - 23:0
     - segment length of lane ``beat - 1``, in symbols (0 allowed)
   * - LANES + 1 to LANES + 4
     - 31:0
     - symbol map: beat ``LANES + 1 + j`` holds the output bytes of symbols ``4j`` to ``4j + 3``,
       symbol ``4j + b`` in bits ``8b + 7:8b``

Bits not listed are ignored. The packet is rejected, with status beat 3, if ``k`` is outside 6 to
15, the lane count differs from ``LANES``, tlast comes before the last beat, or the last beat has
no tlast. A rejected packet makes the shadow set invalid, also when it held a valid
configuration before. The rest of a packet that is too long
is discarded up to its tlast.

Block packet
~~~~~~~~~~~~

Beat 0 is the header, type ``8'hB0``; its other bits are ignored. Every further beat carries two
16-bit stream words, the earlier one in bits 15:0 and the later one in bits 31:16. The stream
words are the initial states and then the renormalization words, in the order that the
specification gives (section Stream word order). A packet with an odd number of words is padded
with one word that is never used. The block is decoded with the configuration that was valid when
its header was accepted. If the shadow set is invalid (after reset, or after a rejected
configuration packet), the block packet is discarded up to its tlast and status beat 4 is sent.

Words that the lanes do not use are dropped with the rest of the packet up to its tlast. A packet
that ends before the lanes have their words gives status beat 1 (underrun).

Any other type at a marked entry gives status beat 2, and the packet is discarded up to its tlast.

Output beats
------------

Each lane packs its symbols, mapped through the symbol map, four to a beat, the earliest symbol in
byte 0. A beat is sent when it holds four symbols or when the lane's segment ends.

.. list-table::
   :header-rows: 1

   * - field
     - symbol beat
     - status beat
   * - ``m_axis_tdata``
     - symbol bytes, unused bytes 0
     - bits 7:0 code, bits 15:8 lane (0 where no lane is named), others 0
   * - ``m_axis_tkeep``
     - ``4'b0001``, ``4'b0011``, ``4'b0111`` or ``4'b1111``
     - ``4'b1111``
   * - ``m_axis_tid``
     - lane
     - lane, or 0
   * - ``m_axis_tuser[0]``
     - first beat of the lane's segment
     - 0
   * - ``m_axis_tuser[1]``
     - 0
     - 1
   * - ``m_axis_tlast``
     - last beat of the lane's segment
     - 1

A segment of length 0 gives no beat. A segment of one symbol gives one beat with both
``tuser[0]`` and ``tlast`` high.

.. list-table::
   :header-rows: 1

   * - status code
     - name
     - cause
   * - 1
     - underrun
     - a lane needed a word past the block's last word; the lane is the lowest one that did
   * - 2
     - bad type
     - a marked entry with an unknown packet type
   * - 3
     - bad configuration
     - a configuration packet rejected as above
   * - 4
     - no configuration
     - a block packet while the shadow set is invalid
   * - 5
     - parser reset
     - a parser reset ended a block in progress

Order of output beats
~~~~~~~~~~~~~~~~~~~~~

The order of all beats is fixed. Blocks come out in input order. Within a block, beats come out
in the order of the rounds that complete them, and beats that one round completes come out in
lane order. A block ended by an underrun or a parser reset sends, after the beats of its last
round (the final beat of a lane whose segment ended in it included), each cut lane's partly
filled beat (with tlast) in lane order, then the status beat. A status
beat for a packet that is not a decoded block comes out when that packet is decoded, after every
beat of the blocks before it. Backpressure on ``m_axis_tready`` never changes the order or the
content, only the timing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - port 0 of each macro
     - lane reads and writes within a round
     - never meet: P1 slot read, P2 table read, P4 count read, P5 count write
   * - port 0 of each macro
     - rebuild engine against the lanes
     - never meet: the engine runs only between rounds, while the sequencer stalls
   * - rebuild engine
     - several lanes reaching the interval in one round
     - served in lane order, one context each, before the next round
   * - stream window
     - several lanes needing a word in one round
     - words go in lane order among the active lanes that need one
   * - FIFO read side
     - packet decoder and refill unit
     - the decoder reads headers, configuration beats and discarded entries; the refill unit
       reads only the beats of the block in progress, after its header
   * - input FIFO
     - full
     - the FIFO holds 16 beats; while the core reads none of them, the port accepts 16 beats and
       ``s_axis_tready`` falls at the ``parser_clk`` edge that accepts the 16th and stays low
       until the core has read one; no beat is lost
   * - input FIFO
     - empty
     - the refill unit waits; a round that the window can't serve does not start
   * - input FIFO
     - reset of either domain during a transfer between the clocks
     - all entries dropped; the stop handshake clears both pointers; see below
   * - packet decoder
     - next packet while a block is running
     - taken only after the block has ended and its packet has been read up to tlast; a
       configuration packet then updates the shadow set while nothing runs
   * - output queue
     - full, with ``m_axis_tready`` low
     - the next round waits; no beat is lost or reordered

Resets
------

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is low while
the parser domain is in reset and until the stop handshake that follows a reset is complete, after
a core reset from the second ``parser_clk`` edge on (below), and ``m_axis_tvalid`` is low while the
core is in reset. The logic behind the input port is the FIFO's write side, which a core reset
does not reset. It closes the port at the second ``parser_clk`` edge after ``core_rst_n`` falls
and keeps every beat that it accepts from the fall on. A fall within the setup window of a
``parser_clk`` edge counts from the next edge. Each reset must be held low for at least three
cycles of its own clock, with the clock running.

.. list-table::
   :header-rows: 1

   * - reset
     - what the ports see
   * - ``core_rst_n`` alone
     - ``m_axis_tvalid`` falls at once and beats not yet sent are lost; ``s_axis_tready`` falls
       at the second ``parser_clk`` edge, the one or two beats accepted from the fall on are kept
       and read after release, and beats accepted before the fall that the core has not read are
       dropped, except that beats still held from an earlier core reset may be kept; after
       release the rest of the packet that was in progress at the input is discarded, and
       decoding starts at the next packet with a configuration packet needed first
   * - ``parser_rst_n`` alone
     - ``s_axis_tready`` falls at once; a block in progress ends as an underrun does, with status
       beat 5; beats already queued for output are sent; the configuration survives, and a
       configuration packet in progress makes the shadow set invalid and sends no status beat
   * - both
     - as after power-up: no output, shadow set invalid, ``s_axis_tready`` high at the edge given
       below

The packet-start mark of the first beat after a parser reset is set, so that packet is decoded
normally.

Release
~~~~~~~

``s_axis_tready`` rises at a fixed rising edge of ``parser_clk`` after the last release. Edges are
counted from the release, the first edge after it being edge 1. ``s_axis_tready`` is high from
the edge in the table on, and the first beat offered is accepted at the edge after it.

.. list-table::
   :header-rows: 1

   * - last release
     - ``s_axis_tready`` high from edge
   * - ``parser_rst_n``, with ``core_rst_n`` already high
     - 12 or 13
   * - ``core_rst_n``, with ``parser_rst_n`` already high
     - 11, 12 or 13 (10 to 13 with ``core_clk`` at 10.0 ns)
   * - either, with ``test_mode`` high
     - 10 or 11

When both resets are released, ``s_axis_tready`` rises at the later of the two edges that each
release would give by itself.

The count comes from the reset synchronizers and the stop handshake. After a parser release, the
write side stays in reset up to edge 2. Its synchronizers show the read side stopped and the core
out of reset at edge 4, so it leaves ``stop`` at edge 5 and, after two cycles in ``clear``,
signals ready from edge 7. The read side resumes at the third ``core_clk`` edge after that, 24 to
36 ns later. The write side sees the resume two edges after it, enters ``run`` at the next edge and
raises ``s_axis_tready`` one edge later. Edge 9 comes 26.7 ns after edge 7, so the resume falls
before edge 9 or before edge 10, which gives edge 12 or 13 depending on the phase of the clocks.

After a core release, the core's reset synchronizer takes two ``core_clk`` edges (12 to 24 ns).
The write side samples the released reset at edge 1, 2 or 3 and leaves ``stop`` two edges later,
and from there the handshake runs as above, nine or ten edges from the sample. Here both
crossings depend on the phase, which gives edges 11 to 13. With ``core_clk`` at 10.0 ns the read
side resumes 20 to 30 ns after ready, so the ready edge can come one edge earlier, which gives
edges 10 to 13.

With ``test_mode`` high the reset synchronizers are bypassed, so the write side leaves reset, or
samples the released core reset, at edge 1. A crossing sampled at the very instant of an edge of
the other clock may be taken at that edge or at the next, and the ranges above include both.

Format revision
---------------

The revision (sign-off level ``mianus_rans_crc``) keeps every port, packet and beat of the base
and adds the check words and the trailer that the specification gives (section Format
revision). What changes at the ports is listed here.

Block packet
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 31:24
     - type, ``8'hB0``
   * - 1 to LANES
     - 31:0
     - check word of lane ``beat - 1``: the expected CRC-32C of its segment
   * - LANES + 1 onward
     - 31:0
     - two stream words each, as in the base

A block packet whose tlast comes on the header or on a check word other than the last leaves
the missing check words at 0. Unless every segment is empty, it ends as an underrun at the
block's start (status beat 1 naming the lowest lane whose segment is not empty), followed by the
trailer. A block packet whose tlast comes on the last check word carries no stream word, which is
well-formed only if every segment is empty. The refill unit reads a block's entries only after
its last check word.

Trailer beat
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - trailer beat
   * - ``m_axis_tdata``
     - bits 7:0 code 6, bits 15:8 are 0, bits 23:16 CRC mask, bits 31:24 end-state mask (bit
       ``i`` of a mask for lane ``i``, bits at and above ``LANES`` 0)
   * - ``m_axis_tkeep``
     - ``4'b1111``
   * - ``m_axis_tid``
     - 0
   * - ``m_axis_tuser``
     - ``2'b11``
   * - ``m_axis_tlast``
     - 1

``m_axis_tuser`` tells the three kinds of beat apart: bit 1 low is a symbol beat, ``2'b10`` a
status beat and ``2'b11`` the trailer. A writer that looks only at bit 1 and bits 7:0 sees code
6, which no status beat uses.

Order and resets
~~~~~~~~~~~~~~~~

Every block that starts ends with its trailer, and the trailer is the block's last beat: after
its symbol beats, after the partly filled beats of a block cut short, and after its status beat.
The next packet's first beat, of any kind, comes after the trailer. Backpressure changes only the
timing.

.. list-table::
   :header-rows: 1

   * - event
     - trailer
   * - ``core_rst_n`` low at any point of a block or of its trailer
     - no trailer: every beat not yet accepted is lost, as in the base, and ``m_axis_tvalid``
       falls at once; decoding starts again at the next packet after release
   * - ``parser_rst_n`` low while a block is in progress, its check words included
     - the block ends with status beat 5 after the round that runs when the core sees the reset,
       then the trailer, with both bits set for every lane whose segment had not ended; near the
       block's last round the block may instead end normally, as the specification says
   * - ``parser_rst_n`` low after the block's last lane has finished, or while its trailer waits
       or is on the port
     - no effect: the trailer is sent unchanged
