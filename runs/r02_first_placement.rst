r02: first placement at 937.5 MHz
=================================

Commit 9fcc6ab went through synthesis, floorplan, power grid, taps, scan flop replacement, global placement with
scan chains stitched by location, placement repair and detailed placement (``make place``, 8 threads).

What it showed
--------------

Setup at the slow corner is met with margin before the clock tree, and the worst paths sit in the two long units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup slack (ps)
   * - divider
     - 82.9
   * - multiplier
     - 90.4
   * - adder
     - 175.9
   * - register file
     - 209.2
   * - issue and sequencer
     - 226.5
   * - output ports
     - 254.2
   * - operand stage
     - 275.6
   * - shift-and-round
     - 297.6
   * - completion
     - 430.4
   * - register port
     - 573.1

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_wns
   wns max 0.00
   worst slack max 82.94

Hold at the fast corner misses by up to 13.5 ps (TNS -612 ps), all on the write data pins of the load-bank macros,
which need 50 ps of hold. That is expected before the clock tree, which drives the macros' clocks early.

Global routing of the placed design has no overflow (22% of the resources used, M2 highest at 35%). Utilization is
45.9% of the core less the keep-out, against 51% on the final layout. Synthesis to placement grew the cell area by
only 4.4%, scan included, against the 20% that the floorplan allows, so the outline will be recomputed from the
measured area at RTL freeze. SLVT cells are 13.4% of the placed cells.

Decision: the routability-driven loop of global placement ran 23 minutes without moving the overflow, so it is off
(``GPL_ROUTABILITY_DRIVEN = 0``) and congestion is judged by global routing instead.

Not yet done: clock tree, timing repair after it, routing, spare cells.

Flow time through placement and its checks was 2,050 s (synthesis 5.5 minutes, floorplan 3.5, placement 19.5, of
which global placement 9.4, checks 1, early sign-off 2).
