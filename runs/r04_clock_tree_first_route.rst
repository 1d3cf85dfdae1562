r04: clock tree, global route and an unfinished detailed route
==============================================================

The placed design of r03 (commit bd9ffd8) went through the clock tree with the settings in ``flow/cts.mk``, timing
repair after the tree (``flow/cts_repair.tcl``), global route, and the start of detailed routing. Detailed routing
was stopped before the session ended, so no routed database, final report or GDS exists from this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - clock tree with its repair
     - 8 minutes
     - 1,741 hold buffers, 17 setup endpoints repaired
   * - global route
     - 14 minutes
     - overflow 0, 23.3% of the resources, 582,547 um of wire, 178 more hold buffers
   * - detailed route
     - stopped after 44 minutes
     - router violations 24,689 after pass 0, 4,239 after pass 1, 3,585 at 60% of pass 2

.. list-table::
   :header-rows: 1

   * -
     - After the tree
     - After global route
   * - setup at SS, worst slack (ps)
     - +14.5 (the ``clk`` group +65.8)
     - +4.0
   * - setup TNS (ps)
     - 0
     - 0
   * - hold at FF, worst slack (ps)
     - +14.9
     - +15.0

A separate timing session at global route read -7.8 ps on ``scan_enable`` into the live-value table's scan enables,
in the flow's constraints, where ``scan_enable`` is free; the functional mode holds it at 0. The clock reached the
registers 267 to 359 ps after the port at SS (mean 326 ps) and 163 to 223 ps at FF.

What it decided
---------------

The tree builder put the 32 macro clock pins on a tree of their own and balanced it to the registers' mean, within
-3.7 to +1.9 ps at SS. That is not the plan's early branch of about 50 ps, so hold repair now covers the macros'
50 ps hold. An attempt to hang the macro pins on buffers tapped from the built tree landed 50 to 190 ps off its target
and was dropped. The early branch is still to be built, and the macro hold margin must be measured on the routed
design.

Global routing with no overflow and timing met justified starting detailed routing. At its rate (15 minutes for the
first pass alone) a full detailed route takes about 60 to 90 minutes at 8 threads.
