r05: first detailed route, GDS and whole sign-off run
=====================================================

The global-routed database of r04 (RTL of commit c82e1f6, die 200.88 x 133.92 um) went on through detailed routing,
filler cells, density fill, extraction, the final report and GDS with the stock ORFS steps, 8 threads. The whole
``signoff run signoff/pdu.toml`` then ran on it with the RTL, bench and constraints of the working tree, which had
moved on to the store bypass and the new register port (commit a7be895). The netlist therefore no longer matched the
RTL, and every check that simulates or compares the netlist against the RTL failed for that reason alone. The run
was made to find the layout and sign-off faults before the final RTL reached layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - detailed route
     - 58 minutes
     - router violations 24,689, 4,239, 3,460, 139, 11, 2, 0 after passes 0 to 6
   * - final report and GDS
     - 6 minutes
     - GDS merged with the macro left empty (``GDS_ALLOW_EMPTY``)
   * - whole sign-off run
     - 33 minutes
     - 21 checks passed. Failed: slack, exceptions, record, and gatesim, rtl, structure, power and ir from the
       netlist being older than the RTL

Lines from the sign-off report::

    FAIL  slack        31 of 36 items passed, 617 s
            fail setup/func/SS: -0.054808 ns (at least 0), u_operand.operand[0][232]$_DFFE_PP_/QN to u_div.rem_sum[40]$_DFFE_PP_/D; 65 of 10204 endpoints miss, by 1.27 ns in all
            fail hold/func/FF: -0.000908 ns (at least 0), scan_in[1] to u_mul.multiplier[58]$_DFFE_PP_/SI; 1 of 10201 endpoints miss, by 0.000908 ns in all
            fail hold/shift/SS: -0.23479 ns (at least 0), service_rst_n to u_service_reset_clk_sync.first_stage$_DFF_P_/D; 6 of 10204 endpoints miss, by 0.8844 ns in all
    PASS  drc          3 of 3 items passed, 1935 s
            note: 20796 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 463 s
    ERROR record       0 of 1 items passed, 0 s

Routing, DRC, LVS (traced metal and vias, since the kit has no LVS deck), the power grid, placement, macros,
crossings, equivalence of the synthesized and final netlists, clocks, electrical limits and corners passed.

Diagnosis
---------

Setup. The global route's estimate was +4.0 ps, and the extracted layout gave -54.8 ps. The worst paths run from the
B operand register through the divider's set-up decode into a select net with 100 loads, split by the placer into
two buffers 70 ps of wire apart, and end on the divider's remainder registers. The capture registers sit on a leaf
about 70 ps earlier than the launch registers. Repair at global route had judged these nets on estimated wires.

A trial repair on the extracted parasitics of this database (``flow/route_eco.tcl``) resized 19 cells (14 of them a
change of threshold voltage), added 2 hold buffers and left the worst setup slack at +5.7 ps on the same
parasitics. Its route did not finish on this database. The first version let the detailed router route every net
again over the old wires (track assignment of about 470,000 wires), because the routed database keeps every net's
guides. With the guides cleared on the nets that the repair left alone, track assignment took only the 80 changed
nets, but the first pass still reached 896,039 markers, because extraction in the same session had dropped the
router's patches. With the extraction in a session of its own, the first pass showed no marker at a fifth of the
die, and the trial was stopped there to give the cores to r07.

Hold in shift mode. Both clock ports carry one tester clock in shift mode, and the crossings' exceptions were in the
functional constraints only, so the shift run timed hold from the reset ports and the register port's
service-side registers into ``clk`` registers that the tree clocks about 260 ps later. The exceptions moved to
``flow/pdu_crossings.sdc``, which both modes read.

Exceptions. The check wants a reason next to each exception, and eleven had one comment for a pair. Each now has
its own.

Own checks on this layout (``check-layout``, ``clock-arrival``): utilization 48.2% of the core less the keep-out
(target 51%, so the outline was recomputed from the measured growth of 1.14 from synthesis to global route), the
keep-out clean of cells and M1 to M4 shapes, SLVT 12.6% of the cells, spares 3.65% with the farthest cell 28.2 um
from a cluster, port-register skew 15 to 31 ps except the completion port at 54 ps, and the macro clock pins between
3.9 ps behind and 24.9 ps ahead of the register mean (the early branch was not built in this run).

.. list-table::
   :header-rows: 1

   * -
     - Global route
     - Final, extracted
   * - setup at SS, worst slack (ps)
     - +4.0
     - -54.8 (TNS -1,270)
   * - hold at FF, functional (ps)
     - +15.0
     - -0.9
   * - area (um\ :sup:`2`, with macros)
     - 12,161
     - 12,161
   * - wire length (um)
     - 582,547 (estimate)
     - 480,236
