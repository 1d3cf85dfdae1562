r21: release run of release 1.1, stopped in the slew repair stage, and that stage's tests
=========================================================================================

r21 ran ``make release`` from a clean clone of commit 7c10972, with an empty ``build/``, an empty ``HOME`` (``env
-i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone) and 8 threads. It was stopped after 124
minutes, at the start of the slew repair stage's repair step, because the stage's first whole run, on r20's routed
database, had just failed (below). The stage had a fault that r21 would have met in the same way.

Up to detailed routing
----------------------

r21 repeated r19. The databases from the floorplan to the clock tree have r19's checksums (the flow logs the first
20 hex digits of each, ``3_5_place_dp.odb`` 98c1033217a62efc7d68, ``4_1_cts.odb`` c966ac9e5d96a46435c7). The global
route and routed databases have other checksums, with r19's counts: 1,274 hold buffers in the clock-tree stage; 122
slew, 133 setup and 225 hold buffers at global route; and detailed routing's violations after each pass, 28,812,
5,608, 4,633, 303, 32, 12, 12 and 0. The stage times beside the runs below were 4.2 minutes for synthesis, 16.5 for
floorplan and placement, 6.7 for the clock tree, 18.2 for global route and 68.7 for detailed routing.

The stage's first whole run
---------------------------

r20 had been stopped in the slew repair stage (``runs/r20_release11.rst``). Its routed database was continued by
hand with the stage's repair and check steps of 67bdd4d, whose ``flow/eco_slew.tcl`` is that of 7c10972, with 4
threads, beside r21:

- repair: the 65 pins of r19 over the limit on one net, 18 nets over 0.288 ns at the 10% margin, 14 buffers
  inserted, 28 nets new or with changed pins, and every net routed again on its guides. The router's violations
  after each pass were 28,904, 5,219, 4,518, 282, 52, 2, 2 and 0. The stage took 113 minutes.
- check, on a new extraction: **57 pins over the slew limit and 1 over the capacitance limit**, worst
  ``place8231/A`` at 0.583 ns against 0.32. The check step failed, as it should.

Of the 14 new buffers, 11 were HB1xp67 (the others two BUFx24 and a BUFx2), the kit's smallest hold buffer, which the flow never uses (the flow's
``DONT_USE_CELLS`` holds ``*xp*_ASAP7*``). ``wire12995`` (HB1xp67) drove 114.8 um of wire to ``place8231`` and
``place8232``, and ``wire13001`` (HB1xp67) 120.7 um to four loads: those are the worst pins. The stage loaded the
database with the flow's ``load_design``, which reads no cell list, and ran ``repair_design`` without the
``set_dont_use`` that each stage of the flow gives itself. Commit 3a3297d adds it.

Worst slack after that repair, on the check's extraction: setup -1.04 ps at SS, hold +7.48 ps. Neither is a
sign-off figure.

The stage of 3a3297d on r21's routed database
---------------------------------------------

The same two steps, with 3a3297d's ``flow/eco_slew.tcl`` and 8 threads, then ran on r21's routed database and
extraction, copied to a folder of their own, beside r22 (below):

- repair: the same 65 pins, 18 nets and 14 buffers, now 11 BUFx2, a BUFx3 and two BUFx16f, placed with no other
  cell moved. The router's violations after each pass were 28,884, 5,761, 4,523, 334, 21, 15, 3, 3 and 0. The
  step took 65 minutes.
- check: **14 pins over the slew limit**, all on ``net8013``, a BUFx24 (``place8015``) that drives 101 inputs of
  the divider's result select over 120 um, worst ``_075843_/C`` at 0.335 ns. Worst setup slack +3.73 ps at SS, hold
  +9.44 ps (the flow's extraction and constraints, not sign-off figures). The check step failed.

``net8013`` was left alone by the repair: on r21's routing its worst input saw 0.273 ns at SS with the slow corner
alone loaded (the repair's 10% margin stops at 0.288 ns), and on the new route 0.303 ns in the same measure, while
its length went from 119.6 to 120.7 um: the new route gave its tree another shape, with 32 more vias between M2
and M3. Over the 703 nets with at least 24 pins, the ratio of worst input slew after the new route to before had a
median of 1.00 and a largest value of 1.18 (``net8113``, 52 pins, 0.204 to 0.241 ns), measured with the slow corner
alone. Routing every net again therefore leaves a net with many loads near the limit at the mercy of its new tree.
Utilization on the repaired database was 51.99% (12,263.5 um\ :sup:`2`), 2.4 um\ :sup:`2` below the layout check's
bound.

Keeping the wires of nets with many loads
-----------------------------------------

The stage then kept the wires of every unchanged net with more pins than a bound (``PDU_ECO_KEEP_PINS``), and
routed the others again on their guides; ``flow/eco_route.tcl`` clears the kept nets' guides so that the router
leaves them as they are, and opens a net again on DRT-1231. Two bounds ran side by side on r21's routed database,
8 threads each:

- more than 24 pins, 672 nets kept; more than 8 pins, 3,602 nets kept. Both repairs were r21's test's (the same
  14 buffers in 18 nets).
- Both routes stopped near the end of the first pass on DRT-1231, ``Pin u_div.divisor\[62\]$_DFFE_PP_/SE does not
  have access point``, the pin on which r19's narrower versions had stopped. That scan enable net has 26 pins, so
  both bounds kept it. The retry opened it and ran the router again, but on the first attempt's unfinished wires:
  with more than 24 pins kept, the second attempt's first pass started from the first attempt's 23,726 violations
  and had reached 47,216 at 80%, as in r19's third version, which stalled at 17,333. Both were stopped there.

The bound is therefore 32 pins, above that net. With it, on r21's routed database and extraction, 8 threads:

- repair: the same 14 buffers in 18 nets; 418 unchanged nets with more than 32 pins kept their wires, ``net8013``
  among them. The router's violations after each pass were 32,121, 4,091, 2,608, 319, 68, 24, 19, 19 and 0, with
  no DRT-1231. The step took 62 minutes, beside CI for its first 22.
- check, on a new extraction: **0 pins over the slew limit, 0 over the capacitance limit**. Worst setup slack
  +1.47 ps at SS and hold +9.25 ps, in the flow's extraction and constraints, where r21's routing before the
  repair gave +2.52 and +9.02 and r19's sign-off of that routing gave +9.3 and +0.4 (the sign-off's hold is at FF
  with its own uncertainty). Utilization 51.99% (12,263.5 um\ :sup:`2`), 2.4 um\ :sup:`2` below the bound.

This is the stage as committed with this record (2d07b85). The flow's fill, final report and GDS steps then ran on
its result in the same folder, and ``signoff run signoff/pdu.toml --only slack,electrical -D results=...`` judged
that GDS and database:

::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row pdu:electrical:slew/*: remove the row
    PASS  slack        36 of 36 items passed

Every slew and capacitance item passed in both modes at SS, TT and FF, worst ``_102462_/A2`` at 0.297 ns at SS
and ``_075843_/C`` (on ``net8013``) at 0.299 ns at FF, against 0.32. The one failure is the pending row for r19's
slew miss, which has nothing left to cover on this layout. Setup slack at SS was +8.95 ps
(``u_mul.staged_multiplicand[12]`` to ``u_adder.incremented_e2[93]``; r19 +9.3), TT +293.7, FF +375.1; hold at FF
+0.36 ps (``load_valid`` to ``u_operand.load_valid_port``; r19 +0.4), in both modes. These are figures of a partial
sign-off on a database made by hand, not of a release run: the other checks did not run on it.

Revision B was then made on that final database in the same folder, with ``eco/revb.tcl`` of 2d07b85 (31 spare
gates and the three spare flops, 74 nets routed again, router violations 221, 19, 18 and 0) and the flow's final
report, and ``signoff run signoff/pdu_revb.toml --only slack,electrical`` judged it: every slack, slew and
capacitance item passed, and the only failures were its two pending rows (slew, and hold at ``csr_wdata[1]``),
which had nothing left to cover. Setup slack at SS +8.92 ps, hold at FF +0.36 ps on ``load_valid`` as in revision
A, so the two new buffers put ``csr_wdata[1]``'s port register above that (r19: -3.5 ps). Revision B's equivalence,
frozen and GDS checks did not run on it.

Not run
-------

r21 ran no sign-off, no revision B and no views.

r22
---

r22 ran ``make release`` from a clean clone of 3a3297d in the same way, beside the test above. It was stopped in
detailed routing after 81 minutes, when the test had failed, since its slew repair stage would have repeated it.
Up to there it repeated r21: the same checksums through the clock tree, the same buffer counts at global route, and
28,812 violations after the detailed router's first pass.
