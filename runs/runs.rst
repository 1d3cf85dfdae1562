Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C, 5% OCV,
10% on the macro) for setup and at the fast corner for hold, with the functional constraints. Before the clock tree
the clocks are ideal and no parasitics are extracted, so those figures are estimates of the layout to come. The
macro has a typical view only, so every path through it is an estimate as well.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 9 9 10 10 8 22

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - working copy before b38eb83
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,983 cells, 11,234 um\ :sup:`2` with macros
   * - r02
     - 9fcc6ab
     - detailed placement, global route for congestion
     - +82.9
     - 0
     - -13.5 (TNS -612)
     - 0
     - not routed
     - 58,148 cells after synthesis, 11,593 um\ :sup:`2` placed, 45.9% of core less keep-out
   * - r03
     - bd9ffd8, clean clone as CI runs it
     - detailed placement with spare clusters
     - +80.0
     - 0
     - not repaired
     - not run
     - not routed
     - 11,873 um\ :sup:`2` placed, spares 3.9% of cell area
   * - r04
     - bd9ffd8
     - clock tree, global route; detailed route stopped
     - +4.0 at global route
     - 0
     - +15.0
     - 0
     - 3,585 router violations, unfinished
     - 12,161 um\ :sup:`2` at global route, 48%
   * - r05
     - r04's global route (c82e1f6), checked against a7be895
     - detailed route, GDS, whole sign-off run
     - -54.8
     - -1,270
     - -0.9 (shift -234.8)
     - 0
     - 0 router, 0 judged DRC in 59 of 294 windows (20,796 stock markers)
     - 12,161 um\ :sup:`2`, 48.2% of core less keep-out
   * - r06
     - working copy after c82e1f6
     - detailed placement of the recomputed outline; stopped in the clock tree
     - +65.7
     - 0
     - not repaired
     - not run
     - not routed
     - 11,875 um\ :sup:`2` placed, 50% of core
   * - r07
     - RTL a7be895, flow bf67116 to 1dadad5
     - GDS and whole sign-off run; route ECO did not converge
     - -20.9
     - -53.7
     - +11.4
     - 0
     - 0 router, 0 judged DRC in 52 of 260 windows (20,387 stock markers)
     - 7,422 um\ :sup:`2` of cells, 51.2% of core less keep-out
   * - r08
     - b4b3162, clean checkout, ``make signoff``
     - GDS, whole sign-off run (OPEN), own checks
     - -20.9
     - -53.7
     - +11.4
     - 0
     - 0 router, 0 judged DRC in 52 of 260 windows (20,387 stock markers)
     - 7,422 um\ :sup:`2` of cells, equal to r07
   * - r09
     - e692fd3 from r08's placement
     - GDS, whole sign-off run (PASS), own checks
     - +22.0
     - 0
     - +9.7
     - 0
     - 0 router, 0 judged DRC in 52 of 260 windows (20,743 stock markers)
     - 7,430 um\ :sup:`2` of cells, 51.25% of core less keep-out
   * - r10
     - ef43051, clean checkout, ``make signoff``
     - GDS, whole sign-off run (PASS), own checks
     - +22.0
     - 0
     - +9.7
     - 0
     - 0 router, 0 judged DRC in 52 of 260 windows (20,743 stock markers)
     - 7,430 um\ :sup:`2` of cells, equal to r09
   * - r11
     - revision B, e9370fe on r10's layout
     - ECO, GDS, whole sign-off run (FAIL: ``csr_wdata[1]`` unbuffered)
     - met, figure not kept
     - 0
     - met, figure not kept
     - n/a (incremental)
     - 0 router
     - 28 spare gates and 3 spare flops connected
   * - r12
     - revision B, e1efa73 on r10's layout
     - ECO, GDS, whole sign-off run (PASS), own checks, GDS comparison
     - +21.8
     - 0
     - +8.5
     - n/a (incremental)
     - 0 router, 0 judged DRC in 52 of 260 windows (20,750 stock markers)
     - 7,430 um\ :sup:`2` of cells, 29 spare gates and 3 spare flops connected
   * - r13
     - 65ccdfb, clean checkout, ``make signoff`` of both revisions
     - both revisions to GDS, whole sign-off runs (PASS, PASS), own checks, GDS comparison
     - +22.0 and +21.8
     - 0
     - +9.7 and +8.5
     - 0
     - 0 router, 0 judged DRC in 52 of 260 windows
     - equal to r10 and r12
   * - r14
     - aaf5079 on r13's layouts
     - hand-off views of both revisions, timed alone against r13's sign-off
     - +22.0 and +21.8
     - not compared
     - +9.7 and +8.5
     - n/a
     - n/a
     - equal to r10 and r12
   * - r15
     - 7e3066b (release 1.0), clean checkout, ``make release``
     - both revisions to GDS, sign-off under the release bars (PASS, PASS), own checks, GDS comparison, views
     - +22.0 and +21.8
     - 0
     - +9.7 and +8.5
     - 0
     - 0 router, 0 judged DRC in 52 of 260 windows
     - equal to r13, same final databases
   * - r16
     - 15bf159, clean checkout (CI), and r15's netlists
     - bench on release 1.0 and a 16-edge scratch model, bad cases, gate-level simulation; no flow stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r17
     - 2a51258, working build
     - bench's bad cases on the release 1.1 RTL, release 1.0's bench on it, locked bench at ``MUL_DIGITS`` = 1; no
       flow stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r18
     - cb6f2be, 26e284b and f387d24, working build
     - placement, and the clock tree for the last two, in the frozen outline
     - +88.5 at placement (ideal clocks); +41.7 after the tree's repair
     - 0 at placement
     - not read
     - not routed
     - not routed
     - f387d24: 58,934 cells, 7,140.5 um\ :sup:`2` synthesized; 51.78% of core less keep-out after the tree
   * - r19
     - 7c8dc99, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``; slew repair tried on its routed database
     - both revisions to GDS and sign-off (FAIL: slew on one net; revision B also hold at ``csr_wdata[1]``), own
       checks
     - +9.3 and +9.3
     - 0
     - +0.4 and -3.5
     - 0
     - 0 router, 0 judged DRC in 52 of 260 windows
     - 58,934 cells synthesized, 7,603.7 um\ :sup:`2` of cells, 51.98% of core less keep-out
   * - r20
     - clone of 864a00c with an empty build, fast-forwarded to 67bdd4d while it ran, ``make release``
     - stopped in the slew repair stage's routing; that stage then continued by hand (r21) and failed its check
     - not read
     - not read
     - not read
     - 0
     - not read
     - as r19 up to detailed routing, 14 buffers more
   * - r21
     - 7c10972, clean checkout, ``make release``; r20's stage continued by hand; 3a3297d's stage on r21's database
     - stopped at the slew repair. r20's stage failed its check (57 pins, HB1xp67 buffers), and 3a3297d's stage on
       r21's routing failed it too (14 pins on one net of 101 loads whose new route was slower). The stage that
       keeps the wires of nets with more than 32 pins passed its check on r21's routing (0 pins over)
     - +1.47 after the last repair (flow's extraction); +8.95 in ``signoff --only slack,electrical`` of that result
       taken by hand to GDS (pass), revision B on it +8.92 (pass)
     - not read
     - +9.25 after the last repair (flow's); +0.36 at FF in that partial sign-off, both revisions
     - 0
     - 0 router violations in each finished detailed route
     - as r19 up to detailed routing; 51.99% after the repair
   * - r22
     - 3a3297d, clean checkout, ``make release``
     - stopped in detailed routing, as its slew repair would repeat r21's test
     - not read
     - not read
     - not read
     - 0
     - 28,812 after the first pass, as r21
     - as r21
   * - r23
     - ddb0d4e, clean checkout, ``make release``
     - whole sign-off of both revisions, failed on setup and capacitance
     - -6.53 (revision B -6.56)
     - -20.6 over 5 endpoints
     - +10.0, both revisions
     - 0
     - 0 router violations after 9 passes
     - 58,450 synthesized cells (52,599 logic), 51.74%
   * - r24
     - 33b9430, clean checkout, ``make release``
     - stopped in placement, as its repair stage's retry had stalled in a test on r23's database
     - not read
     - not read
     - not read
     - not read
     - not read
     - as r23
   * - r25
     - ed385e6, clean checkout, ``make release``
     - stopped in the repair stage after detailed routing, which repeated r23's exactly
     - not read
     - not read
     - not read
     - 0
     - as r23
     - as r23
   * - r26
     - 6e26859, clean checkout, ``make release``; from the repair stage on 17f5a13, revision B 6511dd1
     - revision A signed off under the release bars (SIGNOFF PASS)
     - +10.7
     - 0
     - +9.9
     - 0
     - 0 router violations after 9 passes, and after 7 passes of the repair stage's route
     - 58,450 synthesized cells (52,599 logic), 51.74%
   * - r27
     - a7a8b64, clean checkout, ``make release``; from the repair stage on 3db8519, views 4386ff4
     - both revisions signed off under the release bars (SIGNOFF PASS), views timed within 0.033 ps
     - +10.7 (revision B +10.8)
     - 0
     - +9.9, both revisions
     - 0
     - as r26; revision B's route 0 after 4 passes
     - 58,450 synthesized cells (52,599 logic), 51.74%
   * - r28
     - 4386ff4, clean checkout, ``make release``
     - release 1.1: both revisions signed off under the release bars, views timed, all at one commit
     - as r27
     - 0
     - as r27
     - 0
     - as r27
     - as r27

Records
-------

- ``r01_first_synthesis.rst``: cell count at full size and the choice of ``MUL_DIGITS``.
- ``r02_first_placement.rst``: placed timing, hold before the tree, congestion, utilization and flow time.
- ``r03_spares.rst``: spare clusters, the own scan and four-state simulations, and the flow as CI runs it.
- ``r04_clock_tree_first_route.rst``: the clock tree, global route and a detailed route stopped unfinished.
- ``r05_first_route_and_signoff.rst``: the first detailed route, GDS and whole sign-off run, and the route ECO.
- ``r06_r07_frozen_rtl.rst``: the recomputed outline, the macro early branch and the frozen RTL to GDS.
- ``r08_r09_clean_rebuild_margins.rst``: the clean rebuild, and the repair margins that close setup and slew.
- ``r10_r12_rebuild_and_revision_b.rst``: the clean rebuild at sign-off, revision B by spare-cell ECO, and r13.
- ``r14_views.rst``: standalone hand-off views and their timing against the sign-off figures.
- ``r15_release.rst``: the release run of release 1.0, compared figure by figure with r13.
- ``r16_bench_occupancy.rst``: the testbench for either multiplier occupancy, on release 1.0 and a 16-edge model.
- ``r17_bench_release11.rst``: the bench's bad cases on the release 1.1 RTL, release 1.0's bench on it, and
  ``MUL_DIGITS`` = 1.
- ``r18_rtl_release11.rst``: the release 1.1 RTL synthesized and placed against r15, the accumulate loop's gate, the
  outline, and the staging registers' load enable.
- ``r19_route_release11.rst``: release 1.1 routed and signed off, the slew miss on one net, the slew repair stage on
  the routed wires, and revision B's hold at ``csr_wdata[1]``.
- ``r20_release11.rst``: the release run of release 1.1, fast-forwarded while it ran, stopped in the slew repair.
- ``r21_release11.rst``: a release run of release 1.1 stopped at the slew repair; that stage's first whole run on
  r20's database, which buffered with cells that the flow never uses, and its fixed version on r21's database, where
  a net of 101 loads came out of the new route slower; and r22, stopped for that reason.
- ``r23_core_reset.rst``: the core reset change and its tests, its layout with setup and capacitance missed after
  routing, the repair stage widened, the respin budget check, and r24 and r25.
- ``r26_release11.rst``: the release run of release 1.1, the repair stage's route on swapped cells, and revision B's
  route restarted from its input.
- ``r27_release11.rst``: the release run of release 1.1 on a new machine, the guides that the repair stage dropped,
  and both revisions signed off with their views.
- ``r28_release11.rst``: the release run of release 1.1 at one commit, which repeated r27.
