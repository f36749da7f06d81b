SRAM input slew
===============

The sign-off report of release 1.0 at ss_100C_1v60 showed the SRAMs' address pins at 0.5 to
1.14 ns of transition. ``[[timing.macro_pin]]`` held ``addr0`` and ``wmask0`` to the SDC's
design-wide 1.5 ns in place of the view's 0.04 ns, the other inputs fell under the view's
``default_max_transition`` of 0.5 ns, and the view's tables stop at 0.04 ns. So the setup checks
at the address pins were read far outside the characterized range.

Fix
---

- ``constraints/margins.sdc`` sets 0.5 ns at every corner. The timer takes a transition limit
  only on the design, ports or clocks, so it binds on every net, and ``[[timing.macro_pin]]``
  now holds the address and mask pins to it.
- ``flow/repair_place.tcl`` puts a ``buf_4`` at each switching port-0 input of every macro, just
  outside the macro edge that the pin lies on (344 buffers, 43 a macro). The write mask is tied
  and gets none.
- ``flow/clock_tree.tcl`` drives each lane's two clock pins from a repeater between them, with
  repeaters every 600 um along the wire from the tree.
- The post-route ECO repeats its rounds until every slew keeps 10% of the limit in hand.

``make clock-report`` (part of ``make own-checks``) now reports the slowest edge at the macros'
port-0 inputs, clock included, at ss, tt and ff in both modes, and fails above 0.5 ns. Run on
the final layout of ``959abc2`` (release 1.0), rebuilt from that commit, it failed:

.. code-block:: text

   func   slow      344 pins   1.146  g_lane[2].u_lane.u_slot_bank.u_macro/din0[22]
   func   typical   344 pins   0.558  g_lane[2].u_lane.u_slot_bank.u_macro/din0[1]
   func   fast      344 pins   0.477  g_lane[3].u_lane.u_slot_bank.u_macro/din0[0]
   FAIL SRAM input slew over 0.50 ns: func slow 1.146 ns at g_lane[2].u_lane.u_slot_bank.u_macro/din0[22]; ...

That run had no typical SPEF, so its typical figure is from the placement estimate. The clock pins
were added to the check afterwards (352 pins with them).

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - worst pin
   * - base, ``959abc2``
     - 1.146
     - 0.558 (estimate)
     - 0.477
     - ``din0[22]``, lane 2 slot bank
   * - base, ``fbe060d``
     - 0.289
     - 0.169
     - 0.115
     - ``addr0[2]``, lane 2 frequency bank
   * - revision, ``7905ae5``
     - 0.279
     - 0.162
     - 0.113
     - ``din0[5]``, lane 0 slot bank
   * - speed grade, ``fbe060d``
     - 0.310
     - 0.181
     - 0.121
     - ``addr0[6]``, lane 1 frequency bank

Figures in ns, the same in both modes. Sign-off's electrical check passed at 0.5 ns on every
net on all three layouts. The address setup slack with the SRAM derate stays positive: the
tightest SRAM input path of the grade (lane 1's table word to its count address) has +0.440 ns
at ss, and the base's P2 path to the frequency bank's address has more than 1 ns at 12 ns.

The cost is cell area. Sign-off counts 230,351 um2 of cells for the base of release 1.0 and
278,410 um2 for the base of ``fbe060d``, most of it buffers and larger drivers for the limit,
and power on the workload went from 78.6 mW to 79.1 mW.
