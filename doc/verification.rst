Mianus-RANS verification plan
=============================

The reference model in ``model/`` decodes at round level and contains the matching encoder. A
generator in the same folder writes the test streams into ``tests/cases/``, where they are
committed together with the generator. The self-checking testbench in ``tb/`` drives a stream
into the design, compares every output beat with the model's expected beats, and reports
``BENCH PASS`` or ``BENCH FAIL`` as its last line. The testbench was written from
:doc:`specification` and :doc:`interface`, not from the RTL.

Case files
----------

Each case ``NAME`` has two files, read with ``$readmemh``. Both end with a sentinel line.

.. list-table::
   :header-rows: 1

   * - file
     - one line a beat (hex digits, most significant first)
     - sentinel
   * - ``NAME.in.hex``
     - 9 digits: ``s_axis_tlast`` (one digit, 0 or 1), then ``s_axis_tdata`` (8 digits)
     - ``FFFFFFFFF``
   * - ``NAME.out.hex``
     - 12 digits: ``m_axis_tuser``, ``m_axis_tid``, ``m_axis_tlast``, ``m_axis_tkeep`` (one
       digit each), then ``m_axis_tdata`` (8 digits)
     - ``FFFFFFFFFFFF``

Files for a lane count other than 4 carry the count in their name (``NAME.lanes3.in.hex``).
The expected beats are in the exact order that the interface fixes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - blocks of 1,024 symbols a lane, interval 1,024, the worst context pattern (every lane's
       symbols in one context, so every lane rebuilds at the end of its segment), back to back,
       writer always ready; prints ``FIGURE symbols_per_cycle``, ``FIGURE rebuild_cycles`` and
       ``FIGURE block_start_cycles``
   * - ``test=alphabets``
     - alphabet sizes 1, 3, 4, 5 and 16, back-to-back blocks with different configurations and
       symbol maps and no idle gap
   * - ``test=segments``
     - unequal segments, lengths 0 and 1, all empty, blocks whose last rounds take no word
   * - ``test=intervals``
     - rebuild intervals 64, 1,024 and 2,048 (a shifted count and a positive correction),
       rebuild ties, several lanes rebuilding in one round, rebuilt tables with small frequencies
       so that many four-slot groups hold two symbols
   * - ``test=malformed``
     - unknown type, rejected configurations, a block with no configuration, a truncated block
       (underrun), a block cut inside its initial states, a block with 40 words more than its
       lanes use, each followed by a good block
   * - ``test=backpressure``
     - the intervals case with long and random ``m_axis_tready`` low, input starvation, random
       ``s_axis_tvalid`` and spells of one beat every 1 to 40 cycles, so the window drains to odd
       fill levels; then the fifo_full case, whose one-symbol block is held by ``m_axis_tready``
       while the next packets are offered at every edge: exactly 16 beats go in, ``s_axis_tready``
       falls at the edge of the 16th and stays low for 200 edges, and both blocks decode in full
       once the output is released
   * - ``test=core_reset``
     - ``core_rst_n`` alone in mid-traffic and with the input idle, at the minimum length. The
       clean stream is offered as soon as the cut packet has ended, so its first beat is kept
       from the fall and the stream must be decoded exactly after the release
   * - ``test=parser_reset``
     - ``parser_rst_n`` alone at the minimum length: in mid-block (status beat 5, then a clean
       stream decoded exactly), with no block in progress, and during a block start. A reset
       between a complete configuration packet and its block leaves the configuration valid, so
       the block sent after the release is decoded exactly. A configuration packet cut after each
       of its beats but the last, while an earlier configuration is valid, leaves no
       configuration, so the ``reconfigure`` case sent after the release gives status beat 4 for
       its first block and then decodes its configuration and block exactly. In these two cases
       the reset comes 300 core cycles after the last beat sent, long after it has crossed the FIFO
   * - ``test=both_resets``
     - both resets together from a random start state, a reset of each domain in each cycle
       of a transfer between the clocks, and a release with ``test_mode`` high. With
       ``test_mode`` still high, ``core_rst_n`` is then released alone at least eight times,
       until core_clk's first edge after parser_clk edge 1 has fallen in each quarter of its
       period, and ``s_axis_tready`` must be high from edge 10 or 11
   * - ``test=core_reset_stream``
     - 24 core resets at spread phases of parser_clk into a full-rate stream of packets of one
       to four beats, also at core_clk 10.0 ns (``core_reset_stream_10ns``). The packets are
       unknown types, short configuration packets and blocks without a configuration, each
       kind different from the one before, so every packet gives its own status beat (2, 3 or
       4). The output between two resets must be the status beats of the packets that the
       parser started from the kept edge on, in order, so a packet lost, repeated or decoded
       from a wrongly marked beat fails the run. The test-mode releases of
       ``test=both_resets`` follow at the run's period
   * - ``test=core_reset_strict``
     - not in the default list of ``tb/run_bench.sh``, and it fails by design on the present
       RTL, because it checks for a port closed at once by ``core_rst_n``, the outcome that the
       interface did not take

Every run also checks, in every cycle, that the ``m_axis`` outputs are low from a core reset to
the first beat and hold the last beat between beats.

Every run also checks the input port after each fall of ``core_rst_n``, as :doc:`interface`
(section Resets) gives it. ``s_axis_tready`` must be low from the second parser_clk edge after
the fall, or from the third after a fall within 0.5 ns before an edge, until it rises after the
release. It may change only within the port's 5.3 ns output budget after a parser_clk edge,
except at a parser reset. The testbench's parser sees ``s_axis_tready`` through that budget, as
the level 5.3 ns before its edge, so a port that changes later in the cycle makes it count a beat
that the FIFO did not take. In ``test=core_reset_stream`` such a beat is a packet missing from
the output. With a scratch copy of the input FIFO whose port the core reset clears at once,
both stream runs failed on the port's timing and on a lost packet (``output beat 0 since core
reset 16: expected ... tdata 00000004 ... got ... tdata 00000003``). With the parser sampling
the port at its edge, that copy lost no packet.

Every run also checks the ``parser_clk`` edge at which ``s_axis_tready`` rises after each last
release, as :doc:`interface` (section Resets) gives it. The testbench records the rising edges of
both clocks and works out from them the edge that the phase gives, or two edges when edges of the
two clocks fall at the same instant. A rise at any other edge fails the run, and so does a
``s_axis_tready`` still low after it. With the first stage of the parser's reset synchronizer
planted without its reset in a scratch copy of the RTL, all nine runs failed (``s_axis_tready rose
at parser_clk edge 12 after the last release, expected edge 13``). The same fault in the core's
reset synchronizer failed ``test=core_reset`` and ``test=both_resets``.

The runs above use the design at its default of four lanes. ``tb/run_lanes.sh`` builds the
testbench again for three and for five lanes, with ``BENCH_LANES`` defined to the lane count, and
runs ``test=alphabets`` on the ``alphabets`` case and ``test=both_resets`` on the ``clean`` case,
each from its ``lanes3`` or ``lanes5`` files. The sign-off build leaves ``BENCH_LANES`` undefined,
so its instance of the design keeps the default.

Not yet covered: a parser reset that cuts a configuration packet while its beats are still in the
FIFO is not run, because the specification does not say whether such a packet counts as in
progress.

Format revision
---------------

The revision's testbench is the base's with ``tb/crc_revision.vh`` compiled ahead of it. That file
defines ``REVISION``, which makes the testbench read its cases from ``tests/cases/crc/`` and adds
three runs. Without the file the testbench is the base's, and its runs print the same lines.

When a case is loaded, every trailer in its expected beats is checked against the rules of
:doc:`specification` (section Format revision) that need no decoding. A trailer must have code 6,
``tid`` 0, ``tkeep`` 4'b1111 and no mask bit at or above ``LANES``. Every block that starts must
end with exactly one trailer. The CRC-32C of each lane that ended, computed from its symbol beats,
must match its CRC bit against the check word, and an empty lane's CRC bit must follow its check
word. Every cut lane must have both bits set, and a block cut in its check words must give status
beat 1 for the lowest lane whose segment is not empty. The end-state bit of a lane that ended is
taken from the case, because only decoding gives it.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers in the revision
   * - ``test=workload`` to ``test=both_resets``
     - the base's nine runs on the revision's cases of the same names, trailers compared in full.
       After a parser reset in mid-block the testbench expects the flushed beats, status beat 5
       and then the case's trailer with both bits set for every lane whose last beat had not come
       out. A block that ends normally before the core sees the reset is also accepted.
       ``test=parser_reset`` adds a reset between the second and third check words (status 5,
       every lane flagged) and one after the first lane of the longest block has ended (that lane
       compared as usual, the others flagged)
   * - ``test=checks``
     - the ``clean``, ``crc_mismatch``, ``end_state``, ``both``, ``every_lane`` and ``underrun``
       cases, each after both resets, with input gaps and ``m_axis_tready`` low in 10% of the
       cycles. Each case must hold a trailer of its own kind (masks 0, CRC bits alone, end-state
       bits alone, both, every lane flagged, an underrun and a block cut in its check words)
   * - ``test=trailer_backpressure``
     - the ``malformed`` and ``segments`` cases with ``m_axis_tready`` low from the handshake of
       the beat before each trailer. Once the trailer is on the port it stays low for 1 to 40
       cycles, or in one trailer of four for 200 to 1,500 cycles, and is low at random in 30% of
       the other cycles
   * - ``test=trailer_resets``
     - the ``clean`` block with ``m_axis_tready`` low from the handshake of its last symbol beat
       until six cycles after the trailer appears. A core reset is asserted in each cycle from
       that handshake to the trailer's, and the trailer must never be sent, with the ``m_axis``
       outputs low at once and the next clean stream decoded exactly. A parser reset is then
       asserted in each of the same cycles, and the trailer must be sent unchanged, followed by
       the clean stream sent after the release

``tb/run_lanes.sh`` builds the revision's testbench at three and five lanes when the bench files
name ``tb/crc_revision.vh``, and runs the ``every_lane`` case through ``test=alphabets`` beside the
base's two runs.

Not yet covered in the revision: the end-state bit of a lane that ended is checked only against
the model's expected beats. A parser reset that lands on a block's last round, where either
outcome is allowed, is not aimed at, and neither is a parser reset during the check words of a
block whose segments are all empty.

The revision's case files are generated with the base's by ``model/gen_cases.py`` into
``tests/cases/crc/``, in the same formats. Each base case is there again in the revision's format
under its own name, and ``crc_mismatch``, ``end_state``, ``both``, ``every_lane`` and ``underrun``
are added. The model's tests check that each regenerated base case gives the base's beats with
one trailer after each block that starts.

The revision's RTL and testbench are the base's with ``eco/rtl.patch`` and ``eco/tb.patch``
applied to a copy in ``build/crc/source`` (``make crc-source``). Its sign-off configuration runs
the twelve runs above, with coverage and mutants on the patched RTL.

The speed grade runs the base's RTL and its nine runs unchanged. Sign-off gives the bench the
first clock's period, so every run of ``signoff/mianus_rans_fast.toml`` drives core_clk at
10.0 ns, and coverage and mutants are counted again there (98.4% of lines, 98.6% of branches,
30 of 30 and 19 of 20 mutants, the same survivor as the base's). The testbench and the base's
cases are the locked copies. The throughput figure is the same at both periods, since the bench
counts cycles.

Own checks
----------

The sign-off command judges the bench, coverage, mutants, equivalence, timing, layout and decks.
The project's own scripts cover the rest. Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - seen to fail on
   * - ``make check-placed``
     - every endpoint constrained and every constraint matched in both modes, macros inside the
       core and apart, every supply pin on a supply net
     - an output delay removed from the SDC, a port name that matches nothing, one macro moved
       onto another, and (in the flow itself) scan input buffers left off the supply
   * - ``scripts/check_floorplan.py``
     - outline, macro row and orientation, channels, keep-outs, pin edges and layers, chains and
       their clocks, routing layers, utilization
     - a frequency bank turned the wrong way with ``scan_en`` moved north, a truncated DEF, a
       missing or stale row in ``signoff/pending``
   * - ``make equivalence``
     - the flow's netlist proved a replacement for the RTL, scan outputs removed, ``scan_en`` at 0
     - one gate swapped (no proof, so the target fails)
   * - ``make scan-shift``
     - a marked pattern out of every chain after exactly the chain's length, in shift mode
     - a chain's link cut, a scan clock gate swapped for a plain one
   * - ``make clock-report``
     - insertion delay, skew and clock-pin slew of each clock at each corner and mode,
       utilization, and the slowest edge at the SRAMs' port-0 inputs and clock pins against
       0.5 ns at every corner; every macro clocked in func and none in shift
     - a flop's clock cut in the DEF; the final layout of release 1.0 (``959abc2``), whose SRAM
       inputs reach 1.146 ns at ss; the final layout of release 1.1 (``84ee97b``), whose macros
       are clocked in shift (``g_lane[0].u_lane.u_frequency_bank.u_macro has an arrival of
       core_clk in shift``)
   * - ``make sram-clock``
     - each SRAM bank's clock pulses exactly in the cycles that select it, on the RTL at the
       level's period: on the workload in the format's testbench, and in a bench of its own
       (``tb/sram_clock_tb.sv``) that raises ``scan_en`` for one cycle in 37, where no bank may be
       clocked. ``tb/sram_clock_check.sv`` is bound into every bank and counts both
     - a copy of the RTL with every SRAM gate held open (``--gate-open``, 1 pulse against 0
       selects in the first cycle), and one with ``!scan_en`` left out of the gate's enable (37
       pulses against 36 selects at the first raised ``scan_en``)
   * - ``make check-write-side``
     - every ``parser_clk`` register without an asynchronous reset or set (also behind a clock
       gate) and every clock gate on ``parser_clk`` decides only from registers that change at
       ``parser_clk`` edges, but for the five samplers in ``u_input_fifo`` (section Input FIFO
       write side)
     - the input FIFO of release 1.8 (``tests/cases/write_side/torn_input_fifo.sv``, ``make check-write-side-bad``, in CI and
       ``make signoff``): 42 of 570 endpoints, among them the write pointer, the 16 entry gates
       and the 16 mark bits
   * - ``make check-spares``
     - every cluster and tap group holds its full mix of spares, every region holds a cluster,
       each spare is its function's cell and placed, the spare map agrees with the layout, and
       every logic cell has a free cluster spare of each function within 190 um and a free tap
       spare of each function within 50 um
     - two copies of the layout (``make check-spares-bad``, run in the own checks and CI): one
       without the output packer's spares (``every region holds a cluster`` and both reach misses)
       and one without lane 1's tap groups (the tap reach alone)
   * - ``make metal-eco`` (the stage's own checks)
     - the patch simulated again against the new netlist on other patterns (failing patterns
       join the search for at most three more rounds), no cell added, moved or resized by the
       edit, every untouched net's wiring and every cell unchanged by the splice, the router's
       rule check clean, no antenna left, and the new netlist proved equal to the changed RTL
     - a copy of the patch script with one nand2 decomposed as a nor2 (self-check after the three
       more rounds: ``4 endpoints ... differ: g_lane[0].u_lane.x_prime[0] D, ...``, on the base's
       lane round change); the revision's register change with ``--check-rounds 0`` (``5
       endpoints ... differ``, on one pattern of 65,536); an edit that adds and one that moves a
       cell; the packer change that needs 32 XOR gates (``no free inverter spare within 190 um``, run in
       CI and ``make signoff`` as ``make metal-eco-stop``). The stops on a net over the transition
       limit were seen in development runs (a nor2_1 net at 0.796 ns after the rounds, and a
       spare nor2_1 with 56.9 fF against 13.0 fF before the edit) and are kept as no test case
   * - ``make check-current-density`` (``crc-`` and ``fast-``, and on every dry run)
     - every supply piece under its derated average limit, every signal net under its RMS and
       average limits (specification, section Power grid and current density); every feed point
       takes current, every via array is reached by the analysis, every via is defined, and the
       analysis ends without a warning
     - a copy of the base's layout with one SRAM's VDD rails joined by a single cut (4.79 mA,
       283% of the limit) and the base's signal table with the core_clk trunk at 1 pF under a
       0.1 ns edge (``make check-current-density-bad``, in ``make signoff``); and in CI a small
       hand-written layout with 2 mA through one via4 cut and a 1 pF clock net, and the same with
       a feed point off its strap (``make check-current-density-cases``)
   * - ``make check-crosstalk`` (``crc-`` and ``fast-``, and on every dry run)
     - setup and hold in both modes at the three corners, screened with switch factors where
       timing windows overlap and then with delay and slew changes from waveforms on every net of
       the worst paths until they are covered and the victims' edges settle, setup given back the
       derates' share of the shared tree, timing passing only where no coupled net keeps switch
       factors, and every net's glitch, screened by a bound or computed from every neighbour's own
       edge on the victim's network and aligned in the windows, within what its receivers tolerate
       at its width (specification, section Signal integrity); both extractions hold coupling,
       every coupled net is in the timer's table, every receiver is in the device tables, the
       windows stop growing within six rounds and the waveform rounds within eight, every network
       has a resistive path to its driver, each glitch corner judges nets and finds
       state-changing ones, and the sessions end without a warning
     - the base's inputs with 0.4 pF added between lane 1's frequency bank address and the core_clk
       trunk and between lane 1's slot bank gate enable and the trunk: the address net is among
       the most coupled of a setup path below the plain worst, and the enable goes over its limit
       (``make check-crosstalk-bad``, in ``make signoff``); in CI a small hand-written layout
       (``make check-crosstalk-cases``) with 150 fF between a weak driver's net, a reset net and a
       strong neighbour in the same window (setup below zero, a simulated glitch on the reset pin
       too wide for it to filter), the same without coupling, a neighbour outside the victim's
       window whose factor passes but whose waveform change misses, the same neighbour taken as
       another clock's, a neighbour whose fast edge takes setup below zero where a fixed factor of
       two passes, one whose waveform change keeps a path below zero, and a reset pin without a
       wire to its driver, which the solver refuses
   * - ``make four-state``
     - a bench run in four states with no unknown control output after reset
     - unknown values forced on ``m_axis_tvalid``, ``s_axis_tready`` and the sideband
   * - ``make handoff``, ``make crc-handoff``, ``make fast-handoff``
     - LEF, GDS and Liberty views against the DEF (size, pins, directions, corners, every supply
       shape on met5 a pin or under an obstruction); each SDC
       stands alone (no file sourced, no sign-off name, no reference pin) and reads in a plain
       STA session
     - a changed LEF height, flipped pin directions, a view labelled with the wrong corner, a
       missing view; a copy of ``constraints/func.sdc`` (``line 8 names signoff; line 19
       sources a file``); the base's abstract without its met5 obstructions (723 supply shapes on
       met5 neither pin nor obstructed)
   * - ``tb/run_lanes.sh``
     - the bench at three and five lanes
     - a flipped expected beat
   * - ``scripts/compare_floorplans.py``
     - the revision's and the speed grade's final layouts against the base's: die, core, every pin's layer, edge,
       position and shape, every macro's place and orientation, the keep-outs
     - a copy of the revision's final DEF with ``m_axis_tvalid`` moved by one site (exit 1,
       ``pin m_axis_tvalid x: 1735350 against 1735810``)

Input FIFO write side
---------------------

Both resets assert asynchronously. A write-side register without a reset of its own, whose next
state depends in the same cycle on a signal that a reset changes at once, can take the reset's
value where another such register still takes the old one, because their paths differ in delay.
When a parser reset lands just before a ``parser_clk`` edge, the write pointer can then advance
while the entry's clock gate has already closed, or an entry's mark bit can take the reset's value
while its gate still pulses. No simulation at zero delay shows this, so we check the structure.

``scripts/write_side_check.py`` elaborates the RTL into one-bit gates and flops, with the kit's
clock gate and the SRAM declared as black boxes in the build folder, and traces the fan-in of
every endpoint back to the nearest registers and ports.

- Sources are the two reset ports and the output of every flop with an asynchronous reset or set,
  in either domain, synchronizers and reset synchronizers included.
- Endpoints are the D, enable and synchronous reset inputs of every flop without an asynchronous
  reset or set that is clocked by ``parser_clk``, directly or through a clock gate, and the GATE
  input of every clock gate on ``parser_clk``.
- An endpoint fails when its fan-in reaches a source, unless its flop is one of the named
  samplers. A sampler must be a one-bit flop on ``parser_clk`` itself, without an asynchronous
  reset or set. ``make check-write-side`` names ``beat_taken``, ``clearing``, ``running``,
  ``reset_seen`` and ``core_stop`` in ``u_input_fifo``.
- A missing sampler or file, an elaboration error, an unknown cell or flop type and a design with
  no ``parser_clk`` register also fail the check.

Each failing endpoint is reported with the sources it reaches and the named net next to each
source on the shortest path. The last line is ``WRITE SIDE PASS`` or ``WRITE SIDE FAIL`` with the
counts.

.. list-table::
   :header-rows: 1

   * - RTL
     - samplers
     - result
   * - release 1.8 as committed
     - the five above
     - fails, 42 of 570 endpoints, and the samplers do not exist
   * - the torn case
     - none
     - fails, 42 of 570 endpoints and no error
   * - release 1.9
     - the five above
     - passes, 0 of 672 endpoints

The 42 endpoints of release 1.8 are the D inputs of ``write_pointer`` and ``write_gray`` (5 bits
each), which reach ``s_axis_tready`` through ``write_accept`` and reach ``write_state``, the GATE
inputs of the 16 entry gates, which reach ``s_axis_tready`` through ``write_accept``, and the 16
mark bits (``storage[33]``), which take ``packet_start`` directly. In release 1.9 the accepted
beat and its data are registered first, and the entry gate, the pointers and the packet flag act
on those registers a cycle later.

Surviving mutant
----------------

Sign-off run 2 left two survivors. The parser reset synchronizer's first stage without its reset
is now caught by the release check above. The mutant check run alone on this testbench caught it
first in ``test=segments`` and scored 30 of 30 and 19 of 20. The other survivor is the enable of
lane 2's ``u_symbol_gate`` stuck at 1. It changes no port while ``scan_en`` is low, but it is not
equivalent, so it stays a survivor.

The gate clocks the P4 registers below. With the enable stuck, they load in every cycle instead of
only at the end of P4 of an active lane. Every read is qualified by the lane's ``active``.

.. list-table::
   :header-rows: 1

   * - register
     - read
   * - ``symbol``
     - count write address in P5, ``ctx`` and the packer's symbol at the end of P7
   * - ``frequency``, ``cumulative``
     - carry-save product at the end of P5
   * - ``total_next``, ``total_hit``
     - context total, rebuild request and rebuild context at the end of P5

The reads at the end of P5 take the value loaded at the end of P4, with no extra load between.
``symbol`` depends only on ``table_word``, ``candidate`` and ``x[9:0]``, which change only at the
end of P2, P3 and P7 and in the load steps, so the extra loads at the end of P5 and P6 give the
value of P4 again. After P7 the registers take unrelated values, and the next read follows the
next P4 load. Stalls, rebuilds, block starts and load steps come only between rounds, with
``phase`` at 0. A core reset clears ``phase`` and ``active``, and a block ended by an underrun or a
parser reset stops its lanes only after P7. In shift mode ``scan_en`` opens the gate in both
designs.

The mutant shows when ``scan_en`` is high at the end of P5 of a round. ``table_word`` then loads
the frequency bank's count word, the original still holds the symbol of P4, and the mutant loads a
wrong one at the end of P6 and sends it at P7. In a scan test the same happens in a capture cycle
from a loaded state, and it shows only at the netlist's ``scan_out``, because the RTL ties
``scan_out`` low. Two scratch copies of the testbench showed both sides:

- With ``scan_en`` low, the RTL and the mutant gave the same ``m_axis`` transfers and the same
  ``s_axis_tready`` changes, at the same times, in all nine runs.
- With ``scan_en`` pulsed at the end of every P5, or of every fifth, found from the sequencer's
  ``phase``, ``test=workload`` and ``test=intervals`` passed on the RTL and failed on the mutant
  at lane 2's first or second beat (``23232346`` for ``23232323``).

A run like the second reaches inside the design and drives ``scan_en`` in functional mode, which
the interface leaves undefined, so it is not part of the testbench.

We test the rule itself instead. A checker bound into every lane (``tb/phase_clock_check.sv``)
counts the rising edges of the lane's gated P3 and P4 clocks (``table_clock`` and
``symbol_clock``) and the core_clk edges that end P3 and P4 of an active lane, once the lane's
reset has been seen, and compares the counts at every falling edge. ``make bench-probes`` runs the
nine runs with the checker, and ``make bench-probes-bad`` runs ``test=workload`` on a copy of the
RTL whose lane 2 holds the P4 gate's enable at 1 and must fail on the checker. Both run in CI and
in ``make signoff``. The testbench itself is unchanged.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs
     - result
   * - as committed
     - all nine, two-state
     - pass; in ``test=workload`` every lane has 3,072 gated P3 and 3,072 gated P4 clock edges
   * - a copy with lane 2's P4 enable held at 1
     - ``test=workload``
     - fails at 72 ns (``g_lane[2].u_lane.u_phase_clock_check ... P4 registers 1 against 0 ends
       of P4 of an active lane``)
   * - a copy with lane 0's P3 enable taking ``phase[3]`` alone (the revision's survivor)
     - all nine, two-state
     - seven fail, the first in ``test=alphabets`` at 48,804 ns; ``test=workload`` and
       ``test=both_resets`` pass

The checker binds into the lane module and reads its nets. Sign-off's bench rule does not allow a
bench that reaches inside the design, and its mutant check and gate-level runs simulate flat
designs in which no lane module exists, as for the SRAM clock check below. A first version inside
the testbench failed ``bench/inside`` at three places, and its mutant check's bench did not build
(``Can't find definition of 'g_lane'``). The checker is therefore not in the sign-off
configuration, and there the mutant stays a survivor: the base's mutant check on this
testbench still gives 30 of 30 and 19 of 20 (88 s, survivor 101, ``rtl/lane.sv:102
g_lane[2].u_lane.u_symbol_gate.enable stuck at 1``), and the bench 13 of 13.

The revision's mutant check (the same draw on the patched RTL) caught 30 of 30 and 18 of 20
control mutants, with coverage at 98.8% of lines and 99.1% of branches (sign-off functions run on
the patched RTL). Its two survivors are both clock-gate enables held open. One is lane 2's
``u_symbol_gate`` above. The other is lane 0's ``active`` stuck at 1 in the enable of
``u_table_gate`` (``phase[3] & active``), so an inactive lane loads ``table_word`` in P3. Its
only readers are the P4 registers behind ``u_symbol_gate``, which an inactive lane does not
load, and a lane becomes active only at a block start, before a P3 that loads it again. The
checker catches it in the project's bench, and in sign-off's draw it stays a survivor for the
reason above.

Release 1.9's RTL changes the draw. The control survivors are the two clock-gate enables above
(98, lane 0's ``u_table_gate``; 103, lane 2's ``u_symbol_gate``). Mutant 21 inverts bit 1 of
``held_count + hold_push`` in the input FIFO's count of held beats. The held writes stay as in
the RTL, but the count also enters the write side's fullness count, which is then two too high
whenever no beat is held, so the FIFO takes only 14 beats. The backpressure run's last phase
fills the FIFO behind a block that ``m_axis_tready`` holds and expects exactly 16 beats
(interface, Where requests meet). With it the base's draw caught 30 of 30 and 18 of 20, mutant
21 by ``test=backpressure``.

SRAM clock gates
----------------

A bank's clock gate held open changes no access, because ``csb0`` still follows the select, so
no output beat shows it. ``make sram-clock`` covers it instead, at every level in CI and in the
own checks. On the workload each lane's slot bank is selected and clocked in 4,704 of 24,022
cycles and its frequency bank in 10,896, at both periods. Sign-off's mutant check cannot run this
check: it simulates a flattened copy of the RTL, in which the bind finds no bank, so the two
benches are not in the sign-off configurations. Its draw on the base takes two mutants from the
gates' enables (``!scan_en`` stuck at 1 in a bank's enable, a constant bit of a FIFO entry's
decode), and sets the first aside by its own rule for scan and RAM pins. The base's draw gave 30
of 30 and 19 of 20, with lane 2's ``u_symbol_gate`` above as the survivor.

The review of the change ran the nine runs from a state of all ones on the RTL at 12.0 and
10.0 ns, for release 1.1 and for the change alike. ``test=both_resets`` stops in both on the lane
assertion ``engine_between_rounds`` before the first reset has acted, since the assertion is
disabled only while the lane's reset is low (it fails at the first clock edge, 6 ns). This is a weakness of the assertion, not of the
design, and it is not fixed in this release. Sign-off's gate-level runs from random starts carry
no assertions and pass.

