Narrower channels in the data-flow floorplan
============================================

With each lane's port-0 front end in its own channel, the channels carry the wires between the
front end and the strip, not whole macro buses. We narrowed the channels (``channel_width``,
100 um so far) to see how far the outline can shrink. The floorplan script keeps the die at 4:1
and rounds the height down to whole rows, so a narrower channel gives a shorter and narrower die.
Every run used the data-flow floorplan as recorded in :doc:`floorplan_dataflow`, on commit
``eefaa1e``, with ``make THREADS=4 groute``. Each width was judged at global route.

Channel budget
--------------

A channel's vertical tracks are met2 (0.46 um pitch, 15% held back) and met4 (0.92 um pitch, less
about 6 tracks for the strap pair). The front end alone sends about 130 nets through the foot of
its channel: the engine's write data to both banks (64), ``table_word`` (32), ``count_data`` (16),
and the addresses and controls. Pin access and nets inside the front end come on top.

.. list-table::
   :header-rows: 1

   * - channel (um)
     - met2 tracks
     - met4 tracks
     - total
   * - 100
     - 185
     - 103
     - 288
   * - 80
     - 148
     - 81
     - 229
   * - 60
     - 111
     - 59
     - 170
   * - 40
     - 74
     - 37
     - 111
   * - 30
     - 55
     - 27
     - 82

Below 60 um a channel cannot take the front end's nets. In an 80 um run on commit ``ec47875``
that still had the middle floorplan's channel caps, 130 to 207 nets crossed a channel 172 um above its foot, and
lanes 0 and 3 overflowed 52 tracks of met2. The caps spread the front end along the channel, so
they are left out in the data-flow floorplan, and the series below runs without them.

Results
-------

Utilization is that of the floorplan check on the placed DEF (cells and taps over core less
macros). Overflow is that of the global route stage. Where global route overflowed, WNS comes
from a separate global route of the same database that allows congestion.

.. list-table::
   :header-rows: 1

   * - channel (um)
     - die (um)
     - die area (um2)
     - utilization
     - overflow (where)
     - WNS, TNS at global route (ns)
     - wire length (um)
   * - **100**
     - 3,892.98 x 971.04
     - 3,780,239
     - **17.4%**
     - 0
     - +0.906, 0
     - 2,036,257
   * - 80
     - 3,812.94 x 952.00
     - 3,629,919
     - 19.3%
     - 3, met1 (column foot, north gap by the FIFO)
     - +0.301, 0
     - 2,105,491
   * - 60
     - 3,732.90 x 932.96
     - 3,482,646
     - 21.6%
     - 11, met1 3 and met2 8 (lane 2's channel mouth, column foot and top)
     - +0.422, 0
     - 2,132,502
   * - 40
     - 3,652.86 x 911.20
     - 3,328,486
     - 24.8%
     - router stopped (GRT-0116), 1,257 in its final report, worst at lane 0's channel mouth
       (241%)
     - -0.865, -51.339
     - 2,213,843
   * - 30
     - 3,612.84 x 903.04
     - 3,262,539
     - 26.5%
     - router stopped (GRT-0116), 4,883, with 441 nets to cross into the west half's channels
       over 345 tracks
     - -2.176, -14.092
     - 2,180,618

Every die is within 4.00 to 4.01:1 and under the specification's 3,855,000 um2.

The narrowest channel that routes without overflow is 100 um, at 17.4%. At 80 um the channels
themselves route. The 3 tracks of met1 lie at the foot and at the top of the centre column,
where the FIFO is packed under the north pins and spills into the rows of the north gap. Capping the lower third of the
column instead of the lower half, to give the FIFO more room, still left 3 tracks and read
-0.946 ns, so it was not kept. From 60 um down the channel mouths overflow, as the budget above
predicts, and at 40 um the timing fails as well.

Even at 30 um the utilization is 26.5%, far from the requirement's 42.5%. The macro row still
sets the outline, and narrower channels alone cannot reach the target.

Not checked
-----------

- No width below 100 um was routed in detail, since none passed global route.
- Each width was run once. Earlier runs showed the overflow moving by a factor of about two with
  small upstream changes, so 80 um may pass on another placement.
- The revision level was not run at any narrower width.
