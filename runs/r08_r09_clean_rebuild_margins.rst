r08 and r09: clean rebuild, and repair margins that close setup and slew
=====================================================================

r08 ran ``make signoff`` in one piece from a clean checkout of commit b4b3162, with 8 threads and an empty
``build/``. It took 162 minutes, with r09 running beside it from the clock tree on. r09 took r08's placement, which
the content stamps left valid, through the clock tree, routing and the whole sign-off run with the repair margins of
commit e692fd3.

Clean rebuild
-------------

r08 repeated r07 exactly: 57,996 synthesized cells, 1,208 hold buffers after the tree and 74 at global route, the
same slack to the picosecond, 7,421.61 um\ :sup:`2` of cells and 20,387 stock DRC markers. The command gave::

    OPEN  electrical   11 of 13 items passed, 329 s
    OPEN  slack        35 of 36 items passed, 338 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN pdu (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

and the own checks (scan shift simulation, four-state simulation, layout check, clock arrival) passed.

Diagnosis
---------

The three setup misses end on the divider's result register (``u_div.out_result[83]``, ``[87]``, ``[79]``), at the
end of about 16 gates from the remainder and sign registers through the final correction, with several x1 gates
driving four to six loads at 130 to 150 ps of slew. Every repair stopped at zero margin, so the group left each stage
with a few ps and then lost them to the next estimate:

.. list-table::
   :header-rows: 1

   * - Stage (r08)
     - Worst setup slack at SS (ps)
   * - after the tree, repaired on placement wires
     - +1.8
   * - global route, before repair
     - -39.4 (``u_div.out_result[83]``)
   * - global route, after repair
     - +6.6
   * - routed and extracted (sign-off)
     - -20.9

The seven slew misses are on long select nets of the divider that the repair at global route saw under the 0.32 ns
limit on its estimated wires, and that reached 0.36 ns once routed. r05 had shown the same direction, 59 ps from
global route to extraction.

Fix
---

Commit e692fd3 gives the repairs after the tree and at global route a setup margin of 40 ps, and the repair at global
route a slew margin of 20%. Both are set in the stages' hooks (``flow/cts_repair.tcl``, ``flow/grt_margins.tcl``),
because the floorplan's repair reads ``SETUP_SLACK_MARGIN`` too, and setting it in the make files would have changed
the placement.

In r09 the repair after the tree reached +40.3 ps (22 resized cells, 6 buffers, 4 clones) and inserted the same 1,208
hold buffers. At global route the slew repair found 9 violations and buffered 7 nets (14 buffers). The setup repair
started at +8.9 ps on ``u_div.out_result[83]`` and ended at +26.9 ps::

    [WARNING RSZ-0062] Unable to repair all setup violations.

The paths that it could not raise run from ``scan_enable`` to scan-enable pins of the register port. Only the flow's
constraints time them, because scan enable is left free there, and both sign-off modes hold it constant. The
divider's endpoints stood at +41.8 ps and more. Detailed routing took 67 minutes and ended with no violation. The
divider lost 20 ps from global route to extraction, against 27 ps in r07, so the margin left about 20 ps.

.. list-table::
   :header-rows: 1

   * -
     - r08 (no margin)
     - r09 (margins)
   * - setup at SS, worst slack (ps)
     - -20.9 (3 endpoints, TNS -53.7)
     - +22.0 (``u_div.out_result[83]``)
   * - hold at FF, worst slack (ps)
     - +11.4
     - +9.7
   * - worst slew at SS (ns, at most 0.32)
     - 0.36 (7 pins over)
     - 0.293
   * - hold buffers at global route
     - 74
     - 142
   * - placed cells
     - 60,901
     - 60,993
   * - cell area (um\ :sup:`2`)
     - 7,421.6
     - 7,429.7
   * - power at TT, workload (mW, estimate)
     - 42.97
     - 42.99
   * - static IR drop (estimate)
     - 0.67%
     - 0.68%
   * - sign-off verdict
     - OPEN (slack, electrical)
     - PASS

Sign-off
--------

The whole ``signoff run --record`` on r09 gave::

    PASS  electrical   13 of 13 items passed, 398 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  drc          3 of 3 items passed, 1200 s
    SIGNOFF PASS pdu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows of ``signoff/pending`` were removed before it, and ``runs/signoff.csv`` holds its figures. The own checks on
the final layout passed: utilization 51.25% of the core less the keep-out, keep-out clean, SLVT 14.1% of the cells,
spares 3.41% of the cell area with the farthest cell 27.4 um from a cluster, port-register skew at most 22.7 ps at SS,
macro clock pins 40.3 to 61.9 ps ahead of the register mean at SS (23.7 to 41.2 at FF), all eight scan chains shift,
and no control output is unknown after reset.

Not checked
-----------

DRC ran on the 52 of 260 windows that the command drew, and its 20,743 markers in the 16 rule classes that stock
blocks break were not judged. LVS traced metal and vias to the cells' pins, because the kit has no LVS deck. Every
figure through a macro rests on its typical-only model. r09 ran its stages from r08's placement, so the clean rebuild
of its commit is a run of its own. The route ECO (``make route-eco``) was not needed and was not run again.
