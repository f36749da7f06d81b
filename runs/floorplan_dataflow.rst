Data-flow floorplan
===================

In the layout so far the placer gathers every lane's logic in one cluster in the middle of the
strip. The east and west thirds of the strip stay empty, and the port-0 buses of the outer lanes
run about 1.5 mm under the macro row. The specification's floorplan places each lane at its own
banks instead: the port-0 front end in the lane's channel, the round datapath in the strip under
the two banks, the FIFO and packet decoder in the centre column, and the shared units in the
middle of the strip with the packer under the south pins.

We built that floorplan as a choice in ``flow/settings.tcl`` (``lane_floorplan``, ``dataflow`` or
``middle``) and ran both on commit ``eefaa1e`` with 100 um channels, ``make THREADS=4 gds``, then
``signoff run signoff/mianus_rans.toml --only slack,electrical,power`` with an output folder of
its own for each layout. With ``middle`` the global placement stage does exactly what it did
before, and the layout is the same as without the change (same slack and wire length at global
route).

Fences
------

Global placement finds the lanes by query. Registers and macros keep their hierarchy in the
netlist. The combinational cells are assigned by their fan-in cones, traced from every register,
clock gate and macro input up to the next register, macro or tie cell. A cell goes to a lane only
when that lane's registers and macros alone read it.

.. list-table::
   :header-rows: 1

   * - fence
     - box
     - contents
     - cells
   * - front end, one for each lane
     - the channel, less the macro halo
     - ``candidate``, ``table_word``, ``count_data``, ``count_requested``, the candidate and table
       clock gates, and the cells that only these registers and the two macros read (nibble
       select, count increment, port mux)
     - 246 to 252
   * - round, one for each lane
     - the strip under the lane's banks, from the middle of the back-to-back gaps to the middle
       zone
     - the lane's other registers and the cells that only they read
     - 2,349 to 2,407
   * - packer
     - 500 x 100 um under the south pins
     - ``u_packer`` and the cells that only it reads
     - 1,857

The middle zone of the strip is 800 um wide (``centre_strip_width``). It and the centre column
take every cell outside a fence: the FIFO, the packet decoder, the refill unit, the sequencer,
the rebuild engine, and the cells that several lanes read. A cell read by both parts of a lane
goes to the round, so the symbol resolve of P4, which also gives the count address, stays in the
strip next to ``x``. The fences and the density caps are removed after global placement, so that
legalization places the repair and clock buffers by their loads.

After detailed placement 126 of the 128 ``table_word`` registers, 61 of 64 ``count_data``
registers and 15 of 16 ``candidate`` registers lie in their channels, and ``x``, ``x_prime`` and
``partial_sum`` of every lane lie in the strip under their own banks.

What failed on the way
----------------------

- On commit ``ead7b44``, with the symbol resolve in the front end, ``table_word`` still went down
  to the strip for the frequency and cumulative muxes, and one channel overflowed 62 tracks of
  met2. Moving the cells that the round also reads to the strip fixed it.
- On the same commit, without the packer fence, the packer's map lookup went into the foot of
  the centre column, and global route left 2 to 5 tracks of met2 there.
- The channel caps of the middle floorplan (25%) spread the front end along the channel, which
  added nets across it (52 tracks of overflow with 80 um channels, see the channel series). In
  the data-flow floorplan the fences keep the round out of the channels, so the caps are left
  out.
- With no cap at the column foot, global route left 18 tracks of met2 there. A 40 um band at 40%
  routed, but the rebuild engine still spread into the lower column, and global route read
  -1.099 ns (``u_rebuild.index[3]`` to ``u_rebuild.bus_frequency_data[10]``, an ``a221oi_1``
  driving 0.08 pF at 3.88 ns of slew). That layout signed off at +0.638 ns with the refill
  decision as its worst path. Capping the lower half of the column at the channel density keeps
  the rebuild engine in the strip, and is the floorplan measured below.
- A fence for the take decision with the refill unit (200 um wide under the column) overflowed
  458 tracks, because the rebuild engine and the decoder then went into the column. It was not
  kept.

Refill decision
---------------

The take decision runs from each lane's ``need_word`` and ``active`` and the sequencer's
``load_step`` and ``phase[7]`` through the take gates to the refill window (``u_refill.words``)
and to every later lane's word select. The take gates are read by all lanes and by the refill
unit, so they join no fence, and the placer puts lane 3's gate next to lane 3. At global route
the path runs from ``g_lane[2].u_lane.active`` (x = 2,343 um) to that gate at x = 2,925 um, then
700 um back to the refill's take count at x = 2,214 um, and through the window shift to
``u_refill.words[4][5]``:

.. code-block:: text

      4.39 ^ g_lane[2].u_lane.active$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
      6.69 ^ _16564_/X (sky130_fd_sc_hd__or2_4)
      7.54 ^ _16583_/Y (sky130_fd_sc_hd__nor2_1)
      8.13 ^ rebuffer1544/X (sky130_fd_sc_hd__buf_6)
     11.71 ^ _22056_/Y (sky130_fd_sc_hd__inv_1)
     13.36 ^ u_refill.words[4][5]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                                  1.51   slack (MET)

After routing the same path has +1.67 ns (flow extraction), and it is not among sign-off's four
worst core_clk paths. In the layout with the 40 um band the path was the same round trip with
weaker drivers (an ``a221oi_1`` at 1.68 ns in the window shift) and read -0.63 ns at global route
and +0.638 ns at sign-off. Repair buffered the long wires, and no layer was changed, since the
path now meets with 1.5 ns in hand. The timing report gives no reason to change the RTL.

Results
-------

Slack is at ss_100C_1v60 in mode func. Global route figures are the flow's estimate on the
global routes. Routed path figures are from the flow's own extraction of ``14_eco.odb``, and
slack, hold and power are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - middle
     - data-flow
   * - global route overflow
     - 0
     - 0
   * - WNS, TNS at global route
     - +0.320 ns, 0
     - +0.906 ns, 0
   * - worst path at global route
     - ``g_lane[3].u_lane.active`` to ``u_refill.words[0][5]``
     - ``u_packet_decoder.alphabet_last[3]`` to ``u_rebuild.bus_slot_data[24]``
   * - worst refill path, global route and routed
     - +0.32 ns, +0.28 ns
     - +1.51 ns, +1.67 ns
   * - worst SRAM path, global route and routed
     - +0.77 ns, +1.09 ns (lane 3 count write-back)
     - +1.38 ns, +1.51 ns (lane 0 ``table_word`` to the frequency bank)
   * - setup WNS at sign-off, TNS
     - +0.532 ns, 0
     - +1.550 ns, 0
   * - worst path at sign-off
     - ``g_lane[3].u_lane.active`` to ``u_refill.words[0][5]``
     - ``u_rebuild.index[0]`` to ``u_rebuild.accumulator[9]``
   * - hold at sign-off, ff_n40C_1v95
     - +0.134 ns
     - +0.132 ns
   * - wire length, global route
     - 1,739,516 um
     - 2,036,257 um
   * - wire length, detailed route after the ECO
     - 1,322,075 um
     - 1,550,923 um
   * - router markers after the ECO
     - 0
     - 0
   * - power on the workload (switching, clock, SRAMs)
     - 79.151 mW (4.408, 4.417, 66.603)
     - 78.588 mW (3.824, 4.511, 66.595)
   * - utilization, placed
     - 17.3%
     - 17.4%

The data-flow floorplan is better on timing. The macro buses of the outer lanes shrink from
about 1.5 mm to the width of a channel, and the refill decision, the worst path of the middle
floorplan at sign-off, gains 1.2 ns at global route and 1.4 ns after routing. Wire length grows
by 17%, since the engine bus, the window words and the configuration now run along the strip to
every lane. Power still falls by 0.56 mW, mostly switching power. The outline and utilization
are the same.

Decision and the revision
-------------------------

The base takes the data-flow floorplan (``lane_floorplan`` is ``dataflow``), and the
specification's floorplan section describes it. At the Makefile's 8 threads the flow's final
timing of the base reads +1.042 ns setup and +0.135 ns hold, with no overflow; the whole sign-off
run on it is recorded in :doc:`signoff_3`.

The revision keeps the base's frozen floorplan (outline, pins, macros, keep-outs), but its
placement takes ``middle``. With the lanes fenced, the revision's added logic overflowed the
centre column's mouth at global route. We tried, each once at global route:

.. list-table::
   :header-rows: 1

   * - change to the data-flow placement, revision only
     - overflow (met2 unless named)
   * - as for the base
     - 139, at the column's foot; the rebuild engine spread into the upper column
   * - the whole column capped at 25%
     - 32 (met1 23 under the north pins, met2 9)
   * - packet decoder fenced in the strip under the column (300 um), lower column capped
     - 5 (met1, under the north pins)
   * - and placement density 0.55, middle zone 1,000 um
     - 5
   * - and the lower column capped at 10%
     - 2, at the column's mouth
   * - and the CRC unit fenced with the packer
     - 9

Every overflow was against the adjusted capacity, with free tracks left (GRT-9010), but the flow
starts detailed routing only with none. About 235 nets cross the column's 130 um mouth in either
revision, so the margin there is a few tracks, and the placement of the unfenced cells decides
it. With ``middle`` the revision routes with no overflow and reads +1.212 ns and +0.135 ns at
the flow's final timing. Placement is not frozen between the levels, so the revision's layout
may differ there.

Not checked
-----------

- In the comparison above only the sign-off groups slack, electrical and power were run. The
  whole sign-off of the chosen layout is in :doc:`signoff_3`.
- The comparison runs used 4 threads, not the Makefile's 8, so their figures differ from the
  built layout's.
- Global-route slack moved by up to 2 ns between placements whose routed slack differed by less
  than 1 ns, so global route judged overflow well and slack only roughly.
