r03: spare clusters, and the flow as CI runs it
===============================================

Commit bd9ffd8 added the spare-cell clusters after global placement (``flow/spares.tcl``). It was run from a
fresh clone with an empty home folder, exactly as ``.ci/run`` does it.

Spares
------

.. code-block:: text

   [INFO FLW-0705] sign select _099927_ _099926_ _099928_ _099930_ at 111.67 68.55
   [INFO FLW-0706] 41 spare clusters, farthest cell 27.9 um
   [INFO FLW-0707] spare area 279.8 um2, 3.91% of the cell area

Each cluster holds six sets of one scan flop and eight gates (3.9% of the cell area against 2% required), on a
28 um grid clear of the macros and the keep-out, and every cell lies within 27.9 um of a cluster. A cluster is
placed beside the adder's sign select for the next stepping's change. The spare flops drive nothing and stay off
the scan chains, so the floorplan check and the scan simulation count them apart.

Timing and checks
-----------------

.. list-table::
   :header-rows: 1

   * -
     - r02 (no spares)
     - r03 (spares)
   * - worst setup slack at SS (ps)
     - +82.9
     - +80.0
   * - TNS (ps)
     - 0
     - 0
   * - placed cell area (um\ :sup:`2`, macros included)
     - 11,593
     - 11,873
   * - flow through placement and its checks (s)
     - 2,050
     - 1,753

Placement checks (constraints matching nothing, unconstrained endpoints, macros, supplies), the floorplan check,
and ``signoff run --early`` (lock, placement, exceptions, constrained, sdc) passed. The whole CI script took 31
minutes and 43 seconds, 4 passed and 0 failed.

The scan shift simulation of the placed netlist passed on all eight chains:

.. code-block:: text

   4710 flops in the netlist, 4464 on traced chains, 246 unused spares
   chain 0 on clk: 636 flops, not inverting, shifts
   chain 1 on clk: 635 flops, inverting, shifts
   chain 7 on service_clk: 17 flops, inverting, shifts
   scan shift simulation PASS (108 s)

Its bad case first failed to build, because it tied the scan enable to the first tie-low net that it found, which
was a spare cluster's dont_touch tie. It now skips those, and it fails on chain 3 alone, as intended. The four-state
simulation passed (400 clk edges, 10 operations, 2 stores, no unknown control output) and failed on its bad case.

Not checked: the scan simulation has no delays and ideal clocks, so it shows connectivity and shift order, not
shift timing. The four-state bench resets both domains together once and runs 400 cycles.
