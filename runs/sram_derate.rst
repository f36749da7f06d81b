SRAM timing at the slow and fast corners
========================================

The eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros have a typical view only (TT, 1.8 V,
25 C). The constraints widen their delays by 10% each way away from the typical corner, which
is what the memory compiler's own process corners give at 1.8 V and 25 C. The sign-off corners
also move the supply and the temperature: ss_100C_1v60 is 0.2 V lower and 75 C hotter, and
ff_n40C_1v95 is 0.15 V higher and 65 C colder. We measured how far the standard cells move
between the same corners and timed the SRAM paths with that ratio in place of 10%.

The layout is the routed 4:1 die of commit 7ab1743 (``final.v`` and the flow's ``slow.spef``
and ``fast.spef``). Timing ran in OpenSTA, one session a corner, mode func, with the committed
SDC read as sign-off reads it (``SIGNOFF_MODE``, ``SIGNOFF_ROLE`` and ``SIGNOFF_CORNER`` set,
clocks propagated) and the kit's own SRAM Liberty.

Library ratio
-------------

The tables of ``sky130_fd_sc_hd`` were read at an input slew of 0.2 ns, about the slew at the
macros' ``clk0`` pins at the slow corner (0.18 ns falling, 0.25 ns rising), and a load of
6.89 fF, the macro's own input capacitance and the middle point of its output tables. The
worst ``dout0`` net carries 10 fF.

.. list-table::
   :header-rows: 1

   * - arc
     - tt_025C_1v80 (ns)
     - ss / tt
     - ff / tt
   * - ``dfxtp_1`` CLK to Q, rise
     - 0.379
     - 1.92
     - 0.63
   * - ``dfxtp_1`` CLK to Q, fall
     - 0.360
     - 1.85
     - 0.64
   * - ``dfxtp_2`` CLK to Q, rise
     - 0.372
     - 1.94
     - 0.63
   * - ``buf_1`` A to X, rise
     - 0.146
     - 1.77
     - 0.58
   * - ``buf_1`` A to X, fall
     - 0.167
     - 1.54
     - 0.73
   * - ``buf_2`` A to X, rise
     - 0.156
     - 1.64
     - 0.64
   * - ``buf_2`` A to X, fall
     - 0.194
     - 1.59
     - 0.73

A flop's setup time grows by 2.0 to 2.1 times from tt to ss at the same slews. We took the
worst ratio of the table each way, rounded outward: 1.95 late and 0.55 early, on the delay and
the check arcs of the macro (``set_timing_derate -cell_delay`` and ``-cell_check`` on its lib
cell). OpenSTA warns of a derate above 2.0 (Warning 469), so the flop's setup ratio was not
used for the check arcs. The macro's read delay then grows from 0.471 ns to 0.835 ns at the
slow corner. Its setup time of 0.103 ns, which the committed derate leaves as it is, becomes
0.201 ns.

Results
-------

.. code-block:: text

   SLACK committed ss_100C_1v60 setup from 1.410 g_lane[2].u_lane.u_frequency_bank.u_macro/dout0[1] ... /din0[12]
   SLACK proposed ss_100C_1v60 setup from 0.949 g_lane[2].u_lane.u_frequency_bank.u_macro/dout0[1] ... /din0[12]
   SLACK committed ff_n40C_1v95 hold to 0.329 g_lane[2].u_lane.x[5]$_DFFE_PP_/Q ... u_slot_bank.u_macro/addr0[0]
   SLACK proposed ff_n40C_1v95 hold to 0.304 g_lane[2].u_lane.x[5]$_DFFE_PP_/Q ... u_slot_bank.u_macro/addr0[0]

Worst slack of the paths that start or end at a macro (ns):

.. list-table::
   :header-rows: 1

   * - check
     - paths
     - 1.10 and 0.90
     - 1.95 and 0.55
   * - setup, ss_100C_1v60
     - from a macro
     - +1.410
     - +0.949
   * - setup, ss_100C_1v60
     - to a macro
     - +1.261
     - +0.949
   * - setup, ss_100C_1v60
     - slot bank to frequency bank (P2)
     - not timed
     - +1.237
   * - hold, ff_n40C_1v95
     - to a macro
     - +0.329
     - +0.304
   * - hold, ff_n40C_1v95
     - from a macro
     - +6.355
     - +6.205
   * - setup, ff_n40C_1v95
     - from or to a macro
     - +3.818
     - +3.311
   * - hold, ss_100C_1v60
     - to a macro
     - +1.185
     - +1.160

No SRAM path is negative. The worst one at the slow corner is the count write-back of lane 2's
frequency bank, from its own read data to its own ``din0[12]``. It is launched by the falling
edge, so it has half a cycle:

.. code-block:: text

   6.000  core_clk fall edge
   8.718  g_lane[2].u_lane.u_frequency_bank.u_macro/clk0, 2.718 ns of tree
   9.553  .../dout0[1], 0.835 ns read
  13.317  .../din0[12], through inv_2, nor2_1, and2b_1, nand2_2, nor2_2, nand2_1, inv_2, and3_1,
          nand2_1, nor2_2, a21oi_1, or3_1 and o21ai_0
  14.266  required: rising edge 12.000, tree 2.568, uncertainty -0.360,
          reconvergence +0.258, setup -0.201
   0.949  slack

The worst hold path at the fast corner runs from ``g_lane[2].u_lane.x[5]`` through one
``a22o_1`` to the slot bank's ``addr0[0]`` (arrival 1.323 ns, required 1.019 ns, hold check
-0.031 ns after the derate). With the 5% on-chip variation on top of the ratio (2.05 and 0.52
on delays) the slow-corner setup slack was +0.879 ns and the fast-corner hold +0.303 ns.

With the ratio, the write-back path becomes the block's worst setup path at the slow corner
(+0.949 ns, against +1.261 ns before on the frequency bank's address path). The worst hold
slack at the fast corner (+0.124 ns, between flops) does not move.

Adopted
-------

The constraints now take the ratio (commit of this record). Sign-off reads the SDC one corner at a
time, so at ss_100C_1v60 the macro's delays and checks take 1.95 late and keep 0.90 early, and at
ff_n40C_1v95 they take 0.55 early and keep 1.10 late. The flow times both corners in one session
and takes 0.55 and 1.95 at both. The layout was rebuilt under it, and its figures are those of the
sign-off runs in :doc:`runs`.

Not checked
-----------

- The ratio is the standard cells', not the macro's. The bit lines and sense amplifiers of an
  SRAM may slow more with a lower supply than logic does. Only a Liberty view characterized at
  ss_100C_1v60 would settle it.
- Only mode func was timed in this run, on the flow's parasitics rather than sign-off's own
  extraction.
