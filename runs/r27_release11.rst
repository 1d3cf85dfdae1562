r27: the release run of release 1.1
===================================

r27 ran ``make release`` with 8 threads, an empty ``HOME`` and an empty ``build/`` (a link to a folder outside the
checkout), from a clean clone of commit a7a8b64, on a machine new to the project. Its stages to GDS and revision A's
sign-off repeated r26's exactly: the same cell counts, buffers and router violations after each pass, the same
repair (2 capacitance buffers, 5 cells swapped to SLVT) and the same figures to the last digit of the report.
Detailed routing took 27 minutes here (44 in r26).

Revision B failed. Its first attempt stopped on DRT-1231 at ``spare_15_0_flop/SI`` and reopened the tie net
``spare_15_0_low`` (FLW-0722), as in r26. The second attempt's route ended with 0 violations, and the stage then
stopped on "design has unrouted nets after the change". A copy of the stage that named those nets found two, each
without guides: ``spare_15_0_low`` and ``clknet_leaf_393_clk_regs``, the clock leaf that the CONTROL bit 1 flop
joins.

::

    DEBUG unrouted clknet_leaf_393_clk_regs guides 0 pins {clkbuf_leaf_393_clk_regs Y} {clkload27 A} ...
    DEBUG unrouted spare_15_0_low guides 0 pins {spare_15_0_aoi22_3 A1} ... {spare_15_0_tie L}

Cause and fix
-------------

The repair stage on the routed database clears the guides of every net that keeps its wires, so that the router
leaves them alone, and it wrote its database without them. Revision A's ``6_final.odb`` held guides on 712 nets and
none on the other 60,523, where ``5_2_detail.odb`` held them on 61,200. Revision B's incremental global route and
detailed route then had nothing to route a reopened or changed net from. Release 1.0's flow had no stage after
detailed routing, so its final database kept every guide, and the same change routed there.

Commit 3db8519 gives the kept nets their guides back once the route has passed (``flow/eco_route.tcl``), in the
repair stage and in revision B's change alike, and names every net left without wires (FLW-0723). Before it landed,
revision B's change was run on a copy of r27's revision A database with the guides of ``5_2_detail.odb`` put back
on the nets that had none: with the tie net reopened it routed 74 nets to 0 violations and wrote its database.

The clone was then brought to 3db8519 and ``make release`` ran again in it. Make redid the repair stage, whose
script had changed, and every step after it. The repair repeated the first pass (25 changed nets, 712 routed again,
violations 3,938, 340, 170, 14, 2, 2 and 0), and revision A's sign-off gave the same figures. Revision B's first
attempt again stopped on FLW-0722, and its second routed 74 nets, 1 of them reopened, with violations 264, 27, 13
and 0.

The views of both revisions were not written in that run. Under the ``-j2`` of ``make release`` each revision's
views check started beside its views, failed on the missing ``pdu.v`` and stopped the views from being written.
Commit 4386ff4 runs each check after its views, and ``make -j2 release-views-reva release-views-revb`` then wrote and
timed them in the same clone (below). r28 then ran ``make release`` at 4386ff4 from an empty ``build/`` end to end
and repeated every figure of this run (``r28_release11.rst``).

Sign-off
--------

``signoff run --release`` gave **SIGNOFF PASS pdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults** and **SIGNOFF PASS pdu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults**, each with its
record within 2% of ``runs/signoff.csv`` as it stood (r19's figures). Every own check passed on both final layouts:
the scan shift and four-state simulations, the layout check, the clock arrival check and the bound assertions, and
for revision B the GDS comparison and the respin budget.

::

    gds comparison: 18 base layers, 200 cells, 152984 placements, metal and via layers [...] left out
    PASS the layouts differ only in metal and via layers
    preferred zero sign: 2 spare gates (1 INVx1, 1 NAND2x1) and 0 spare flops, at most 30 gates
    divide to millicode: 29 spare gates (2 AOI22x1, 3 BUFx2, 9 INVx1, 1 INVx2, 6 NAND2x1, 6 NOR2x1, 2 OAI22x1) and 3 spare flops, at most 30 gates
    spares: 38 clusters, 255.8 um2 or 3.32% of the standard-cell area (at least 2%), farthest cell hold11752 at 27.2 um from cluster 32 (at most 30 um), 31 spare cells in use

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision A
     - Revision B
     - Release 1.0, revision B (r15)
   * - Setup at SS
     - +10.7 ps
     - +10.8 ps
     - +21.8 ps
   * - Hold at FF
     - +9.9 ps
     - +9.9 ps
     - +8.5 ps
   * - Worst slew and capacitance at SS
     - 0.305 ns, 17.5 fF
     - 0.305 ns, 17.5 fF
     - 0.293 ns
   * - Logic cells
     - 52,599
     - 53,016 (synthesis of the patched RTL)
     - as revision A
   * - Wire length
     - 543,109 um
     - 543,760 um
     - not read
   * - Power (estimate)
     - 45.19 mW
     - 45.20 mW
     - 43.0 mW
   * - IR drop (estimate)
     - 0.50% (3.5 mV)
     - 0.50% (3.5 mV)
     - 0.68% (4.7 mV)
   * - Macro clock lead at SS
     - 56.6 to 71.7 ps
     - 56.6 to 71.4 ps
     - 40.4 to 62.0 ps
   * - Port register skew at SS
     - 0.8 to 25.5 ps
     - 2.2 to 25.5 ps
     - 2.0 to 22.7 ps
   * - Spare cells
     - 3.36%, none used
     - 3.32%, 31 gates and 3 flops used
     - 3.37%, 29 gates and 3 flops used

Revision B's worst setup slack in the shift mode fell from +522 ps to +287 ps, on the new read-back path from
``u_csr.access_address[0]`` into ``u_csr.read_hold[1]``.

Views
-----

``make -j2 release-views-reva release-views-revb`` (commit 4386ff4, 4 threads each) wrote both revisions' views and
timed them alone against the release sign-off: **views check: PASS (0 failed)** for each, with every one of the 36
figures within 0.033 ps of the sign-off's in revision A and 0.023 ps in revision B. The reference registers' clock
arrivals that the views' SDC files resolve are in *skink-PDU Integration Notes*, section Views.

::

    mode   corner   figure          sign-off ps   views ps   off ps
    func   slow     setup_slack          10.755     10.755   -0.000
    func   fast     hold_slack            9.867      9.867   -0.000
    shift  fast     output_setup       5753.000   5752.977   -0.023
    views check: PASS (0 failed)

Both Liberty models hold a setup arc for every input that reaches a register (203 in revision A, 204 in revision B),
a hold arc for all of those but the two reset ports, and a clock-to-output arc for each of the 294 outputs.

Record
------

After the views, ``signoff run signoff/pdu.toml --record`` and ``signoff run signoff/pdu_revb.toml --record`` (6
threads each, in the same clone) wrote r27's figures to ``runs/signoff.csv`` in place of r19's: **SIGNOFF PASS pdu:
28 passed** and **SIGNOFF PASS pdu-revb: 29 passed**, with the record not applicable. Setup slack moves from 9.32 to
10.69 ps, hold from 0.44 to 9.87 ps, synthesized cells from 58,934 to 58,450 and wire length from 548,716 to
543,109 um in revision A.

Not checked
-----------

The run's revision B database was written by the second attempt, so the change's route was not seen to pass at
its first try on this layout. ``make revb-paths`` was not run.
