r23: the core reset change to GDS, with setup and capacitance missed after routing
===================================================================================

The core reset change of commit ddb0d4e takes ``issue_ready`` low at the first edge of a core reset. The ready flop
had been loaded at edge *r* + 1, before the synchronized reset reached it, so the port was still high at *r* + 2
and the reset of ``ready_seen`` there dropped the operation that the port had just taken. The port is now the flop
ANDed with the synchronized reset, the last stage of its synchronizer, which the crossing check lets fan out.

Tests of the change
-------------------

``tb/pdu_core_reset_tb.sv`` offers a CMP or a STORE at every edge across eight core resets and the power-on reset,
with ``rst_n`` falling 10 to 1,000 ps after an edge. It fails where ``issue_ready`` is high at an edge from *r* + 2
to *s* + 1, where it is high at *s* + 2 or low at *s* + 3, where an operation accepted outside a reset does not
finish within 12 edges, where a STORE's ``store_valid`` misses *t* + 4, and where a result of an operation accepted
before the reset comes at *r* + 3 or later. ``make bench-core-reset`` runs it on revision A, revision B and a copy at
``MUL_DIGITS`` = 1, and ``make bench-core-reset-bad`` on a copy with the change taken out
(``tests/cases/core_reset/ready_before_reset.patch``):

::

    reva: core resets 9, with issue_ready high in reset 0, operations accepted 393, finished 357, dropped 36
    reva: BENCH PASS
    core_reset_bad: BENCH FAIL: issue_ready high at edge r + 2, while the core side is in reset (edge 45)
    core_reset_bad: core resets 9, with issue_ready high in reset 8, operations accepted 401, finished 357, dropped 44

Before the change, ``issue_ready`` was high at *r* + 2 in all 8 resets, and not in the power-on reset, before
which it had not yet risen. Revision B and ``MUL_DIGITS`` = 1 gave the same counts as revision A.
The locked bench (``signoff --only lock,design,bench``, and ``make check`` with coverage and mutants) passed on both
revisions with the change, with the survivors of r19 (16, 103 and 105 in revision A; 16, 102 and 104 in B). The
four-state simulation passed, and its bad case, which now removes the reset of the renamed flop, failed on
``issue_ready`` as before.

The run
-------

r23 ran ``make release`` from a clean clone of ddb0d4e with an empty ``build/``, an empty ``HOME`` and 8 threads,
on a machine new to the project. It took 105 minutes to the end of revision B's sign-off: synthesis 2.5,
floorplan and placement 11, clock tree 4, global route 9 and detailed route 33 minutes, then the slew repair stage
(3), fill, the final report and GDS (5), then the two sign-offs with their own checks and revision B's ECO (38). The
detailed router's violations after each pass were 27,953, 5,535, 4,468, 213, 53, 10, 7, 7 and 0, and global route
had no overflow. The clock-tree stage added 1,403 hold buffers (r19: 1,274), and global route 65 slew buffers in 31
nets, 94 setup buffers and 143 hold buffers (r19: 122, 133 and 225).

Both sign-offs failed on two checks and passed every other::

    FAIL  electrical   7 of 13 items passed
    FAIL  slack        35 of 36 items passed
    SIGNOFF FAIL pdu (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

- setup at SS in the functional mode: -6.53 ps, ``u_operand.operand[0][193]`` to ``u_div.rem_sum[61]``, 5 of 10,432
  endpoints, -20.6 ps in all (revision B -6.56 ps on the same path);
- capacitance in both modes at every corner: ``_071369_/Y`` 26.2 fF and ``_070833_/Y`` 24.7 fF at SS, against
  23.04 fF.

The slew repair stage judged only slew. Its extraction found no pin over the slew limit, two over the capacitance
limit and a worst setup slack of -6.53 ps, so it skipped its repair (``FLW-0902 no slew repair needed``), and its
check, which also counted only slew pins, passed. The repair at global route had met setup with its 40 ps margin
(+39.7 ps on the global route's estimate), and the detailed routes of the divider's operand fan-out took it.

Every own check passed on both layouts: the layout check (51.74% utilization, SLVT 15.1%, spares 3.36% with the
farthest cell 27.2 um from a cluster), the clock arrival check, the scan shift and four-state simulations, the bound
assertions and, for revision B, the GDS comparison with revision A. Revision B passed ``frozen``, ``equiv`` and hold
at FF (+10.0 ps, as revision A), so its two new buffers on ``csr_wdata[1]`` hold. Hold at FF was +10.0 ps in both
revisions, where r19 had +0.4.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, revision A
     - r23
     - r19
     - r15 (release 1.0)
   * - Setup at SS
     - -6.53 ps
     - +9.3 ps
     - +22.0 ps
   * - Hold at FF
     - +10.0 ps
     - +0.4 ps
     - +9.7 ps
   * - Worst slew
     - within the limit
     - 0.361 ns, failed
     - 0.293 ns
   * - Capacitance
     - 2 pins over, failed
     - within the limit
     - within the limit
   * - Synthesized cells
     - 58,450 (52,599 logic)
     - 58,934 (53,041 logic)
     - 57,996 (52,209 logic)
   * - Utilization
     - 51.74%
     - 51.98%
     - 51.25%
   * - Power (estimate)
     - 45.2 mW
     - 45.3 mW
     - 43.0 mW
   * - IR drop (estimate)
     - 0.50%
     - 0.50%
     - 0.68%

The repair stage widened
------------------------

Commit 33b9430 makes the stage (now ``flow/eco_repair.tcl``) repair when a pin is over the slew or capacitance
limit or the worst setup slack is under 10 ps (``PDU_ECO_SETUP_MARGIN``) on its extraction: ``repair_design`` with
the capacitance margin as well, then ``repair_timing -setup`` without gate cloning. Its check, on a new extraction,
fails on any pin over either limit and on negative setup or hold.

It ran by hand on a copy of r23's routed database and extraction, 8 threads, partly beside r23's revision B and
r24 (below). The repair found 9 nets over the 10% slew margin and the 2 over capacitance, inserted 10 buffers in 11
nets and swapped the threshold voltage of 5 cells, reaching +14.3 ps of setup slack on its estimate; 41 nets were
new or had changed pins, and 404 unchanged nets of more than 32 pins kept their wires. The detailed router stopped
near the end of its first pass on DRT-1231 at ``u_rf.u_live_table.load_newest[66]/SE``, a scan enable pin on a kept
net, and ``flow/eco_route.tcl`` opened that net and ran it again in the same session: the violations after each
pass were 30,884 and 3,988 before the stop, then 34,774, 7,445, 6,114, 3,519, 3,519 and 3,533 on the second
attempt, which started from the first attempt's unfinished wires. The flow's own route of that layout had reached
213 after four passes, so the test was stopped there.

Commit ed385e6 therefore starts the route again from the stage's input database: the repair step adds the nets of
the pins without access to ``5_2_eco_reopened.txt`` and stops with FLW-0722, and make runs it again, at most four
times in all, with those nets routed in whole. Revision B's ECO keeps the retry in the same session, which it has
never needed.

r24 ran ``make release`` from a clean clone of 33b9430, the widened stage with the retry in the same session, and
was stopped in placement when that retry had stalled, since its repair stage would have met the same stop.

The respin budget check on r23's revision B
-------------------------------------------

``scripts/respin_budget.py`` (commit 1227bdd) was run on r23's two final databases, and its bad case by hand as
``make respin-budget-bad`` does it (two spare buffers added ahead of ``u_csr.data_port[1]``)::

    preferred zero sign: 2 spare gates (1 INVx1, 1 NAND2x1) and 0 spare flops, at most 30 gates
    divide to millicode: 29 spare gates (2 AOI22x1, 3 BUFx2, 9 INVx1, 1 INVx2, 6 NAND2x1, 6 NOR2x1, 2 OAI22x1) and 3 spare flops, at most 30 gates
    respin budget check passed: 34 spare cells in use, 0 findings

    divide to millicode: 31 spare gates (2 AOI22x1, 5 BUFx2, 9 INVx1, 1 INVx2, 6 NAND2x1, 6 NOR2x1, 2 OAI22x1) and 3 spare flops, at most 30 gates
    FAIL divide to millicode: 31 spare gates, above 30

r25 ran ``make release`` from a clean clone of ed385e6. Its synthesis, placement, clock tree and routes repeated
r23's exactly (the same router violations after each pass), and it was stopped in the repair stage: on a copy of
r23's routed database the restart from the stage's input had still left 20 violations after 40 passes of its
second attempt, so its attempts would not have converged either.

The repair stage narrowed
-------------------------

Commit 6e26859 keeps detailed routing's own result as ``5_2_detail.odb``, so that a change of the repair stage
(whose settings are now in ``flow/eco.mk``) redoes neither routing step. The repair now meets the slew and
capacitance limits without margin, since its extraction is the final one, and repairs setup by threshold voltage
swaps only, which keep every outline and pin and so every wire. Unchanged nets keep their wires but for those of
at most 16 pins with a pin within 3 um of a new cell. On a copy of r23's routed database, 8 threads, it made 2
buffers for the capacitance pins and 5 swaps, reaching +13.7 ps of setup on its estimate; 4 nets were new or had
changed pins, 691 nets were routed again and 60,544 kept their wires. The router's violations after each pass were
2,920, 340, 210, 44, 25, 25, 1, 1 and 0, in about 10 minutes. That trial still ended in error after the route,
while reading its violation report; the stage now takes the router's own count
(``drt::detailed_route_num_drvs``) and reads the report only where it was written. The trial's check step was not
run; r26 is the first run of this version.

Not run
-------

r23 wrote no views, since its sign-offs failed, and ``make release`` stops there.
