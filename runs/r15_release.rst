r15: release run of release 1.0
================================

r15 ran ``make release`` in one piece from a clean clone of commit 7e3066b, with an empty ``build/``,
an empty ``HOME`` and 8 threads. It built revision A to GDS, signed it off under the release bars
(``signoff run --release``, in which no item may stay open), ran the own checks on the final layout, made revision B
on that layout with the spare-cell ECO, signed it off the same way with the own checks and the GDS comparison, and
then wrote the hand-off views of both revisions and timed them alone against the two sign-off reports. The run took
147 minutes (8,792 s), with the two sign-offs of the next paragraph beside it for its first 30 and CI for 18 more.

While r15 built its flow, both release sign-offs were also run on r13's layouts with the commit's scripts and
benches (``signoff run --release -j 4`` for each configuration, in the working build), so that a fault of the
release bars would show before r15 reached them. Both gave SIGNOFF PASS after 30 minutes.

Sign-off
--------

Both verdicts::

    SIGNOFF PASS pdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  scan-shift-sim
    PASS  four-state-sim
    PASS  check-layout
    PASS  clock-arrival

    SIGNOFF PASS pdu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  revb-scan-shift-sim
    PASS  revb-four-state-sim
    PASS  revb-check-layout
    PASS  revb-clock-arrival
    PASS  revb-compare-gds

Each report carries ``"release": true``. The goals passed with the outline goal of the limits (die area 25,194.2
um\ :sup:`2` against at most 25,200), and both record checks passed against ``runs/signoff.csv`` (20 of 20 items).

Against r13
-----------

The final databases of both revisions have the sha256 sums of r13's (``f64269f7...`` for revision A,
``e5404f1d...`` for revision B), so on this machine the flow and the ECO rebuilt r13's layouts bit for bit. The
GDS files differ in their time stamps only. A clean ``make signoff`` of commit 1a7a56b on another machine (8 threads)
gave equal figures but other sha256 sums, so the figures repeat across machines and the bytes do not. Every figure of the two sign-off reports was compared with r13's:

.. list-table:: Figures of the sign-off reports, r15 against r13
   :header-rows: 1

   * - Revision
     - Figures
     - Equal
     - Different
   * - A
     - 103
     - 102
     - ``rtl_simulation_s`` (1.47 s, then 1.22 s), the bench's run time
   * - B
     - 108
     - 106
     - ``rtl_simulation_s`` (1.11 s, then 1.73 s), and ``bench_min_cycles`` (2,172, then 2,200), the length of
       the shortest bench run: the ``millicode`` run, which now holds the CONTROL bit 1 cases, grew from 2,172 to
       12,908 cycles, so ``exceptions`` (2,200) became the shortest

The main figures, equal in both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - setup slack at SS (ps)
     - +22.0
     - +21.8
   * - hold slack at FF (ps)
     - +9.7
     - +8.5
   * - cell area (um\ :sup:`2`)
     - 7,429.7
     - 7,429.7
   * - power on the workload (mW, estimate)
     - 42.985
     - 42.987
   * - static IR drop (estimate)
     - 0.68%
     - 0.68%
   * - utilization of the core less the keep-out
     - 51.25%
     - 51.25%
   * - spare cells
     - 3.41%, none in use
     - 3.37%, 29 in use
   * - port register skew at SS (ps)
     - 1.4 to 22.7
     - 2.0 to 22.7

The revision B bench passed all 16 items on the RTL and in gate-level simulation of the synthesized and final
netlists, so r15 is the first run of its CONTROL bit 1 cases on netlists.

Views
-----

``make views`` and ``make revb-views`` wrote 15 files for each revision (GDS, LEF, netlist, and for SS, TT and FF
a SPEF, a Liberty model and a standalone SDC of each mode), in about 9 minutes each. ``make views-check`` and
``make revb-views-check`` then timed them alone against the reports of this run, each mode at each corner::

    views check of build/views against build/signoff/pdu/report.json, tolerance 1 ps
    mode   corner   figure          sign-off ps   views ps   off ps
    func   slow     setup_slack          22.023     22.023    0.000
    func   fast     hold_slack            9.714      9.714    0.000
    ...
    views check: PASS (0 failed)

The worst setup and hold slack of every mode and corner agreed to 0.001 ps. Among all 36 compared figures of each
revision the largest difference was 0.028 ps for revision A and 0.035 ps for revision B, both on the output
setup figure in shift mode, as in r14.

Not checked
-----------

The views' Liberty models were not timed at a top level against the flat netlist, and the LEF and GDS of the views
were not checked apart from the sign-off of the layout that they come from. ``make views-check-bad`` was not part of
the run; r14 showed it failing as it should.
