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

Global routing of the placed design has no overflow (22% of the resources used, M2 highest at 35%, with the clock
net still unbuffered).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              591680        206580           34.91%             0 /  0 /  0
   M3              759941        219283           28.86%             0 /  0 /  0
   M4              589780        134111           22.74%             0 /  0 /  0
   M5              618927         94382           15.25%             0 /  0 /  0
   M6              467316        114947           24.60%             0 /  0 /  0
   M7              492795         14436            2.93%             0 /  0 /  0
   Total          3520439        783739           22.26%             0 /  0 /  0

The placement density map (``doc/pdu_density.png``, 5 um bins, macros grey, keep-out red) peaks at 68% in the middle
band, and the routing demand map (``doc/pdu_congestion.png``, relative to its busiest bin) is busiest in the band
south of the keep-out and along the macro columns' channels. The demand map counts guide length, which overlaps
between layers, so it shows where demand lies and not how near capacity it is. Utilization is
45.9% of the core less the keep-out, against 51% on the final layout. Synthesis to placement grew the cell area by
only 4.4%, scan included, against the 20% that the floorplan allows, so the outline will be recomputed from the
measured area at RTL freeze. SLVT cells are 13.4% of the placed cells.

Decision: the routability-driven loop of global placement ran 23 minutes without moving the overflow, so it is off
(``GPL_ROUTABILITY_DRIVEN = 0``) and congestion is judged by global routing instead.

Sign-off's structure and crossings checks were run on this placed database in place of a final one (a copy of
``signoff/pdu.toml`` with ``files.odb`` pointed at it). The first pass showed the acknowledge synchronizer cleared by
the stretched service reset, which now stands under ``gated_by``, and the reserved register-port bits as constant
outputs and unread inputs, which are listed under ``[[allow]]`` with their reason. Both checks then passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 119 s

Not yet done: clock tree, timing repair after it, routing, spare cells.

Flow time through placement and its checks was 2,050 s (synthesis 5.5 minutes, floorplan 3.5, placement 19.5, of
which global placement 9.4, checks 1, early sign-off 2).
