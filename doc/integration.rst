skink-PDU Integration Notes
===========================

The block is delivered as one flat hard macro, ``pdu``, of 194.4 x 129.6 um. Its ports and their behaviour are given
in *skink-PDU Interface*, and its clocks, budgets, floorplan and resets in *skink-PDU Specification*. Each figure
below names its run: r27 for release 1.1, and r09 to r15 for release 1.0 (where no run is named, r09, which r10
repeated exactly). Figures that include the register-file macro, which has a typical-only model, are estimates.
Revision B has the same outline, pins, cells and places as revision A, and differs in metal and vias only.

Views
-----

``make views`` writes the hand-off views of revision A's final layout into ``build/views``, and ``make revb-views``
those of revision B into ``build/views_revb``. They are made from the flow's final database and GDS alone, so they
follow ``make signoff`` or ``make gds``, and none of them reads or names a file of this repository or of the
sign-off command. The views are build products and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``pdu.gds``
     - layout, with the register-file macros as empty cells to be merged at the top
   * - ``pdu.lef``
     - abstract with pins, supply straps and obstructions on the occupied layers
   * - ``pdu.v``
     - final netlist with the spare cells, without tap and fill cells, which have no timing view
   * - ``pdu_slow.spef``, ``pdu_typical.spef``, ``pdu_fast.spef``
     - parasitics for the slow (max RC), typical and fast (min RC) corners
   * - ``pdu_slow.lib``, ``pdu_typical.lib``, ``pdu_fast.lib``
     - timing models of the functional mode at SS, TT and FF
   * - ``pdu_func_slow.sdc``, ``pdu_func_typical.sdc``, ``pdu_func_fast.sdc``
     - functional constraints, one file for each corner
   * - ``pdu_shift_slow.sdc``, ``pdu_shift_typical.sdc``, ``pdu_shift_fast.sdc``
     - scan shift constraints, one file for each corner

The parasitics are extracted as sign-off extracts them, by OpenRCX with the platform's rules after the via
resistances of the platform's ``setRC.tcl`` are set on the cut layers. The ASAP7 rules hold a single process corner,
so one extraction serves every corner and the three SPEF files are identical. They are named by corner so that a
netlist, a SPEF, a Liberty model and an SDC of one corner are always read together.

Each SDC stands alone. It is written by ``flow/views_sdc.tcl`` in an OpenROAD session that holds the final
database, the corner's libraries and parasitics and the mode's own constraints (``flow/pdu_func.sdc`` or
``flow/pdu_shift.sdc``). The budgets in those count from the mean clock arrival at the registers, through a
reference pin on the register whose arrival is nearest the mean at that corner. The timer adds that register's late
clock arrival to a ``-max`` delay and its early arrival to a ``-min`` delay, so the view gives an input delay as the
budget plus that arrival, and an output delay as the budget less it. The arrivals differ by corner, so each mode
has one file for each corner, which holds at that corner only:

.. list-table:: Clock arrival at the reference register, late and early, in ps (release 1.1, run r27; each view's SDC states its own)
   :header-rows: 1

   * - Corner
     - ``clk``, revision A
     - ``clk``, revision B
     - ``service_clk``, revision A
     - ``service_clk``, revision B
   * - SS, max RC
     - 409.555, 360.800
     - 409.669, 360.676
     - 64.114, 54.894
     - 64.964, 55.625
   * - TT
     - 305.401, 269.000
     - 305.400, 268.999
     - 46.573, 40.153
     - 47.105, 40.611
   * - FF, min RC
     - 246.735, 218.165
     - 246.734, 218.164
     - 36.676, 31.850
     - 37.098, 32.175

At SS in the functional mode, for example, the issue inputs carry 889.555 ps (-max) and 360.8 ps (-min), and the
completion outputs 20.445 ps and -360.8 ps. Each file sets propagated clocks, on-chip variation with the 5%
derates and the macro's 10%, the ports' BUFx2 driver and 10 fF load, and the mode's case analysis on
``scan_enable``. The crossing exceptions are copied with their reasons, and they find their registers by pattern,
so they hold for both revisions.

The timing models are written by OpenROAD's ``write_timing_model``, in one session for each corner, because with
several corners loaded the fast model takes the slow corner's clock-to-output. Each session reads the view's
functional SDC of its corner without ``set_driving_cell``, which the model would otherwise count into every arc,
and sets the clocks' source latency to zero, so the top adds its own driver and source latency. A model contains:

- a setup and a hold arc to the rising edge of its clock for every input that reaches a register (203 inputs in
  revision A, 204 in revision B), except that the two reset ports have no hold arc, because their paths have none,
- a clock-to-output arc from the rising edge for every one of the 294 outputs, as a table of output load,
- the insertion delay of ``clk`` and ``service_clk`` (``min_clock_tree_path``, ``max_clock_tree_path``),
- the capacitance of every pin.

It leaves out the shift mode, the paths inside the block and its crossings, which the netlist, SPEF and SDC time
flat, and power. Inputs that reach no register in the functional mode have no arc: ``scan_enable`` under its case
analysis, and the unread ``csr_wdata[31:1]`` (``csr_wdata[31:2]`` in revision B). Every port is registered, so no
arc passes a register-file macro, and the models rest on the kit's libraries alone.

``make views-check`` and ``make revb-views-check`` time each revision's views alone, with the ``sta`` timer, the
platform's libraries of one corner and the macro's, the views' netlist, the corner's SPEF and one SDC, and nothing
else. ``scripts/views_check.py`` runs one session for each mode at SS, TT and FF and compares the worst setup and
hold slack, and the worst of the register and output endpoints apart, with the figures and slack items of the
sign-off report (``SIGNOFF_OUT`` names the sign-off folder, ``build/signoff`` by default). A figure more than 1 ps
off, a report line that cannot be read and a missing file each fail the check. In run r27 every figure was within
0.033 ps in revision A and 0.023 ps in revision B (``runs/r27_release11.rst``; 0.04 ps in release 1.0, run r14).
``make views-check-bad`` gives the completion outputs 200 ps of output delay in a copy of ``pdu_func_slow.sdc`` and
passes only when the check fails on that figure alone.

Long operations
---------------

The core's scheduler wakes the dependents of an ADD, SUB, SRP or CMP on the seventh edge after issue. MUL, MULH,
DIV and REM complete later, on the completion link, and their edges follow the transfer rules of *skink-PDU
Interface*, section Transfers. With its unit and the write-back slot free, a MUL or MULH accepted at *t* completes at
*t* + 25, and a DIV or REM at *t* + 70, or at *t* + 71 when a multiply's result took the write-back slot first.

Release 1.1 takes a new multiply every 16 edges where release 1.0 took one every 19. Multiplies accepted back to back
complete 16 edges apart, so three MULs accepted at 0, 1 and 2 complete at 25, 41 and 57 (release 1.0: 25, 44 and
63). A lone multiply completes at *t* + 25 in both releases, and the divider, the single-cycle pipeline and the
port timing are unchanged. ``issue_ready`` keeps its rules, so a scheduler that counted release 1.0's spacing from
the completion link needs no change.

``issue_ready`` is low from the first edge of a core reset, *r* + 2, through *s* + 2, so an operation offered at
*r* + 2 is not taken and the core offers it again after the reset. Operations accepted up to *r* + 1 complete or
are dropped (*skink-PDU Interface*, Core reset). The port is driven by its flop through one gate that the reset synchronizer's
last stage also feeds.

Clocks
------

Both clock pins feed the block's own trees. In release 1.1 (run r27, ``make clock-arrival``) the clock of ``clk``
arrives at the port registers 372 to 398 ps after the pin at SS and 222 to 246 ps at FF, with at most 25.5 ps of
spread within one interface (``complete_*``). The macros' clock pins arrive 57 to 72 ps ahead of the register mean
at SS. ``service_clk`` reaches its port registers after about 59 ps at SS. Release 1.0's tree arrived 299 to 326 ps
after the pin at SS, with at most 22.7 ps of spread (run r15). The top must balance its own launching and capturing
flops against these arrivals, which the timing models contain.

Power
-----

``VDD`` and ``VSS`` are 12 horizontal M6 straps each, 0.288 um wide, on a 10.8 um pitch across the full width. The
top connects them from M7 or above. The block's own static drop is 0.50% (3.5 mV) at 45.2 mW with ideal supplies on
those straps (release 1.1, run r27; estimate, with 2 mW per macro). Release 1.0 dropped 0.68% (4.7 mV) at
43.0 mW. The specification's 2% per rail is shared between the block and the
top, since their drops add.

Routing and keep-out
--------------------

Signals use M2 to M7 inside the block. The 15 x 15 um keep-out at x 70.26 to 85.26 um, y 63.78 to 78.78 um is free of
cells and of M1 to M4 shapes, supply rails included, and is reserved for the thermal and process monitor. Its
connections must come in on M5 or above.

Scan
----

There are eight chains. Chains 0 to 6 (650 or 651 flops each in release 1.1, 635 or 636 in release 1.0) shift on
``clk``, and chain 7 (24 flops, the service
side of the register port) on ``service_clk``. SDFHx1 has only an inverting output, so a chain inverts the data
once per flop, and the tester's patterns must allow for it. In shift mode both clock pins carry the 100 MHz tester
clock and ``scan_enable`` is held high.

Spare cells
-----------

38 clusters of spare cells, 3.36% of the cell area in release 1.1 (run r27), cover the block so that every cell
lies within 27.2 um of one.
Each holds sets of a scan flop and eight gates with tied inputs, for metal-only changes. The next revision's two
changes are planned on them (*skink-PDU Specification*, section Late changes designed in).

Revision B
----------

Revision B changes no port, budget or supply. In release 1.1 (run r27) its scan chains differ from revision A's:
chain 2 holds 651 flops with the new CONTROL bit and so inverts, and chain 7 holds 26 with the two new flops of the
register port. 31 spare gates (two of them buffers that delay ``csr_wdata[1]`` for hold) and 3 spare flops are used,
and 3.32% of the cell area stays spare. Its clock arrivals are revision A's within 0.3 ps, except at the register
port, whose registers ``service_clk`` reaches after about 60 ps at SS. In release 1.0 (run r15) the CONTROL bit
joined chain 1, and 29 spare gates and the same 3 flops were used.

