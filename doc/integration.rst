skink-PDU Integration Notes
===========================

The block is delivered as one flat hard macro, ``pdu``, of 194.4 x 129.6 um. Its ports and their behaviour are
given in *skink-PDU Interface*, and its clocks, budgets, floorplan and resets in *skink-PDU Specification*. The
figures below come from run r09, which r10 repeated exactly, and are estimates wherever they include the
register-file macro, which has a typical-only model. Revision B (run r12) has the same outline, pins, cells and
places, and differs in metal and vias only.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/views``, and ``make revb-views`` those of
revision B into ``build/views_revb``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``pdu.gds``
     - layout, with the register-file macros as empty cells to be merged at the top
   * - ``pdu.lef``
     - abstract with pins, supply straps and obstructions on the occupied layers
   * - ``pdu.v``
     - final netlist, with spare, tap and fill cells
   * - ``pdu.spef``
     - extracted parasitics of the final layout
   * - ``pdu_slow.lib``, ``pdu_fast.lib``
     - timing models at SS and FF, each written in a session with only its own corner loaded
   * - ``pdu_func.sdc``, ``pdu_shift.sdc``, ``pdu_crossings.sdc``
     - constraints of the two modes and the crossings that both share

The timing models leave out the ports' driving cell and the clocks' source latency, so the top adds its own. The
constraints read ``flow/pdu_crossings.sdc`` and the sign-off command's ``/opt/signoff/sdc.tcl`` (which places the
port budgets at the mean clock arrival) by path, so they are read from the repository's root.

Clocks
------

Both clock pins feed the block's own trees. At the port registers the clock of ``clk`` arrives 299 to 326 ps after
the pin at SS and 183 to 202 ps at FF, with at most 22.7 ps of spread within one interface. The macros' clock pins
arrive 40 to 62 ps ahead of the register mean at SS. ``service_clk`` reaches its port registers after about 70 ps at
SS. The top must balance its own launching and capturing flops against these arrivals, which the timing models
contain.

Power
-----

``VDD`` and ``VSS`` are 12 horizontal M6 straps each, 0.288 um wide, on a 10.8 um pitch across the full width. The
top connects them from M7 or above. The block's own static drop is 0.68% (4.7 mV) at 43.0 mW with ideal supplies on
those straps (estimate, with 2 mW per macro). The specification's 2% per rail is shared between the block and the
top, since their drops add.

Routing and keep-out
--------------------

Signals use M2 to M7 inside the block. The 15 x 15 um keep-out at x 70.26 to 85.26 um, y 63.78 to 78.78 um is free of
cells and of M1 to M4 shapes, supply rails included, and is reserved for the thermal and process monitor. Its
connections must come in on M5 or above.

Scan
----

There are eight chains. Chains 0 to 6 (635 or 636 flops each) shift on ``clk``, and chain 7 (24 flops, the service
side of the register port) on ``service_clk``. SDFHx1 has only an inverting output, so a chain inverts the data
once per flop, and the tester's patterns must allow for it. In shift mode both clock pins carry the 100 MHz tester
clock and ``scan_enable`` is held high.

Spare cells
-----------

38 clusters of spare cells, 3.41% of the cell area, cover the block so that every cell lies within 27.4 um of one.
Each holds sets of a scan flop and eight gates with tied inputs, for metal-only changes. The next revision's two
changes are planned on them (*skink-PDU Specification*, section Late changes designed in).

Revision B
----------

Revision B changes no port, budget or supply. Its scan chains differ: chain 1 holds 636 flops with the new CONTROL
bit, and chain 7 holds 26 with the two new flops of the register port. 29 spare gates and 3 spare flops are used,
and 3.37% of the cell area stays spare.

