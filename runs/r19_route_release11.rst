r19: release 1.1 routed and signed off, and the slew repair on the routed wires
===============================================================================

r19 built the release 1.1 RTL (f387d24) to GDS from a clean clone of commit 7c8dc99, with an empty ``build/``, an
empty ``HOME`` and 8 threads, and ran ``make signoff SIGNOFF_FLAGS=--record``. Revision B's synthesis and ECO were
started by hand beside revision A's flow and sign-off, as ``make signoff`` now does itself (fa15e80). The clone
had no lock folder beside it, so the sign-off's ``lock`` check had nothing to compare (N/A).

Revision A failed the sign-off on slew alone. Every other check passed, and ``--record`` wrote revision A's
figures to ``runs/signoff.csv``. The slew repair stage of ``flow/eco_slew.tcl`` was then written and tried on
r19's routed database (``5_2_route.odb``) in a flow variant of its own.

Flow
----

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis (Yosys)
     - 3.9
   * - floorplan, global placement, resizing, detailed placement
     - 12.4
   * - clock tree and its repair
     - 5.1
   * - global route and its repair
     - 14.8
   * - detailed route
     - 53.4
   * - final report
     - 6.6

Global route ended with no overflow on any layer (M2 40.9% used, M3 36.0%, M4 30.6%), and detailed routing with no
violation. The repair at global route fixed 69 slew violations with 122 buffers, inserted 133 buffers for setup and
225 hold buffers, and the design's cell area grew from 12,118 to 12,262 um\ :sup:`2` (macros included) in that stage.
The clock-tree stage had inserted 1,274 hold buffers.

Sign-off of revision A
----------------------

::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 65 pins over; worst _107745_/B 0.361 ns (at most 0.32), _107741_/B 0.3609 ns (at most 0.32)
    SIGNOFF FAIL pdu (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record

All 65 pins lie on one net, ``net10368``: a BUFx6f (``place10370``) that the placement repair had put on the
divider's release select (``u_issue.div_release``), driving 107 inputs of the divider's result select (OA222 C2
pins) within 19 x 7 um south of the keep-out. At SS the buffer's output slew is 126 ps and its farthest load sees
339 ps after 111 ps of wire delay, so the routed wire, not the buffer, makes the slew. The repair at global route,
with its 20% margin, had judged the same net by its global route and left it. The same pins fail at TT and FF and
in the shift mode.

The other figures of that run, against release 1.0 (r15):

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.0)
     - r19
   * - setup slack at SS, functional (ps)
     - +22.0
     - +9.3, ``u_operand.operand[0][233]`` to ``u_div.rem_sum[66]``
   * - hold slack at FF (ps)
     - +9.7
     - +0.4, ``load_valid`` to ``u_operand.load_valid_port``
   * - synthesized cells
     - 57,996
     - 58,934
   * - cell area (um\ :sup:`2`)
     - 7,429.7
     - 7,603.7
   * - utilization of the core less the keep-out (``make check-layout``)
     - 51.25%
     - 51.98%
   * - wire length (um)
     - 494,116
     - 548,716
   * - power on the workload (mW, estimate)
     - 42.985
     - 45.290
   * - static IR drop (estimate)
     - 0.68%
     - 0.50% (3.5 mV)
   * - SLVT share
     - 14.1%
     - 16.3%
   * - spare cells
     - 3.41%, farthest cell 27.4 um
     - 3.34%, farthest cell 27.9 um
   * - macro clock lead at SS
     - 40.3 to 61.9 ps
     - 65.3 to 72.2 ps (at most 75)
   * - port register skew at SS
     - 1.4 to 22.7 ps
     - 12.2 to 36.1 ps (at most 40), widest at ``complete_*``
   * - ``clk`` register mean arrival at SS
     - 336.8 ps at the reference register (r14)
     - 366.6 ps

The worst setup paths are the divider's remainder update from the operand registers (+9.3 ps) and the merged
staging and adder operand register ``u_mul.staged_multiplicand[12]`` to the adder's E2 registers (+9.6 ps). The
staging registers stand beside the working registers: ``u_mul.staged_multiplicand`` at y 48.7 to 61.4 um just
north of ``u_mul.multiplicand`` and the hard multiples (y 34.2 to 47.4 um), and ``u_mul.staged_multiplier`` in the
same box as ``u_mul.multiplier`` (x 101 to 137 um, y 54 to 79 um), from ``scripts/unit_map.py --span``.

The slew repair stage
---------------------

``flow/eco_slew.tcl`` runs between detailed routing and fill. It extracts the routed design, reads the extraction
at both corners, runs ``repair_design`` at 10% below the limit, places the new and resized cells with every other
cell locked, routes again the nets whose pins, masters or places changed (``flow/eco_route.tcl``, which retries on
DRT-1231), and extracts again in a new session, failing unless no pin is over the limit.

The first version extracted and repaired in one session. Its detailed route then found the kept nets' wires
broken (``pin not visited`` on 13,587 nets, 2.7 million violations in the first pass) and OpenROAD crashed
(signal 11). The extraction now runs in a session of its own and the repair reads it from a file.

On r19's routed database the second version found the 65 pins over the limit, and ``repair_design`` found 18 nets
over 0.288 ns, inserted 14 buffers and moved no other cell (largest displacement 0.7 um). 28 nets were routed
again. The first detailed route stopped on DRT-1231 at ``u_div.divisor[62]``'s scan enable pin, and
``flow/eco_route.tcl`` routed that net again as well, the first run of that retry. The second attempt then ended
after its 64 passes with 427 violations, all between the new buffers' nets and kept nets (213 shorts, 132
end-of-line keep-outs, the rest spacing and cut rules), because the router keeps the wires of a net without guides
as they are. That version wrote the database without failing.

The third version therefore also routes again, on their own guides, the kept nets whose guides share a 2 um bin
with a guide of a net that is routed again (clock nets aside), and fails on any violation that the router leaves.
On the same database that took 14,748 nets besides the 28. Its first detailed route stopped on the same pin as
before, and the second had 42,179 violations after its first pass, 19,997 after its second and 17,333 after its
eighth, when it was stopped.

The fourth version (67bdd4d) routes every net again on its guides after the repair, as the flow's detailed route
does, and fails on any violation left. It was not tried on r19's database: the release run, which repeats r19's
flow up to this stage, is its first run (``runs/r20_release11.rst``).

Revision B on r19's layout
--------------------------

Revision B was made on r19's revision A before the slew repair, and signed off with ``--record``::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.003525 ns (at least 0), csr_wdata[1] to u_csr.data_port[1]/D; 1 of 10435 endpoints miss
    SIGNOFF FAIL pdu-revb (not signed off): 26 passed; failed: slack, electrical

The slew failure is revision A's net. The hold miss is at the port register that revision B builds from a spare flop
for ``csr_wdata[1]``, behind one spare buffer at the pin, where r15 had +8.5 ps. ``eco/revb.tcl`` now puts two more
spare buffers into that input, one at the pin and one at the flop, so the divide-to-millicode change takes 29 spare
gates of its 30. The frozen check, the equivalence check and the own checks on that layout passed (scan shift,
four-state simulation, layout check, clock arrival, bound assertions). The GDS comparison with revision A did not
run: it was stopped with the make chain, because ``eco/revb.tcl`` had changed in the clone by then and the
comparison's make would have made revision B again. Its other figures were revision A's to within 0.1%: setup +9.3 ps, 7,603.7
um\ :sup:`2`, 45.29 mW, wire length 549,376 um. Its mutant survivors are 16, 102 and 104, the same mutants as
revision A's 16, 103 and 105.

``--record`` wrote both revisions' figures to ``runs/signoff.csv``, which commit 0e4ae57 holds. The release run
compares with them within the record's 2%, so it does not need the figures to repeat.

The run was not a clean ``make signoff`` in one piece: revision B's ECO ran twice beside each other, because the
make chain of the sign-off started its own while the one started by hand was writing the final report. The chain's
copy was stopped, and ``make revb-signoff`` was started by hand after the first copy had finished; it found the
ECO's result out of date (the stopped copy had touched it) and ran the ECO once more before signing it off, from the
same sources.
``make signoff`` now waits for revision B's build before its sign-off.
