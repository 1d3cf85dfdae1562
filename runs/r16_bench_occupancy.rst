r16: the testbench for either multiplier occupancy
==================================================

r16 ran the revised testbench on release 1.0's RTL and on a scratch model whose multiplier takes a start every 16
edges, before the RTL of release 1.1 is written. CI ran on a clean clone of commit 15bf159 (15 of 15 steps passed in
937 s): ``make check`` for both revisions, ``make bench-mul16`` and the eight bad cases of the new checks. In the
working build, with the same bench, ``make bench-mul16-release10`` ran, and ``signoff run --only gatesim`` ran on the
synthesized and final netlists of r15 for both revisions (``-D results=`` pointing at r15's flow folders). No flow
stage ran.

Cause
-----

Release 1.0's bench placed the multiplies of sweep 1 of its early-completion case for a multiplier held 19 edges
(``first = 63 + delta - 19``, or ``- 38`` with two multiplies ahead). On the scratch model every offset moved, and the
long-operation run stopped on a correct design::

    early completions against the DIV write-back, start slot offsets reached: -14 -13 -12 -11 -10 -9 -8 -7 -6 -5 -4 -3 -1 1 2 3 4 5
    BENCH FAIL: no queued early completion started -2 edges from the DIV write-back (test longops, clk edge 12768)
    BENCH FAIL: no queued early completion started 6 edges from the DIV write-back (test longops, clk edge 12768)

The other ten runs of release 1.0's bench passed on the model. The design review quotes only offset 6, from a model
of the same kind whose write-back order differed: with the divider granted first, offset -2 is reached.

Fix
---

The long-operation run measures each unit's back-to-back start spacing (``long occupancies``) as it measures the
latencies, and derives from it the targets of both sweeps and the window of the queue-fill case. Sweep 1 gained a
variant that accepts the early operation two edges before the running multiply frees the multiplier, since with a
16-edge occupancy the multiply ahead of the waiting one takes the write-back slot that offset -2 needs otherwise.
Both sweeps require every offset from -6 to 6 but 0 on any design. The run ends with the overlapping-multiply checks
(``run_overlap``, also ``+test=overlap``): the MULH of +10\ :sup:`30` by +10 and the MUL of -2 by +3 of the design
review, MUL and MULH pairs 1 to 20 edges apart with opposite high-half flags and signs, chains of 16 multiplies on
random operands, divide streams across the multiplier's occupancy, and every worked case of *skink-PDU Interface*,
section Transfers. A model of those transfer rules runs beside the design in the long-operation, overlap and random
runs and in revision B's millicode run, and stops on any completion edge that differs. Assertions bound to the
multiplier and the sequencer run in an extra bench under the coverage and mutant checks.

Every place of release 1.0's bench that rests on a unit's occupancy or latency was read:

.. list-table::
   :header-rows: 1

   * - Place
     - Assumption
     - Now
   * - ``early_case``, sweep 1
     - multiplies placed 19 or 38 edges ahead of the divide's write-back
     - one or two measured multiplier occupancies, and the new variant
   * - ``early_case``, sweep 0
     - 64 or 128 edges, the divider's occupancy, less 18, the multiply's write-back latency
     - one or two measured divider occupancies, less ``MUL_DUE`` - 7
   * - queue fill in ``run_longops``
     - acceptances counted over ``mul_latency - 6`` = 19 edges of a 12-edge stream
     - counted over the measured occupancy, on a stream of that length plus 4, bound of 3 kept
   * - ``pend_due``, ``pend_exact``
     - a unit counts as busy while any operation of its kind is outstanding, so no due edge is checked then
     - unchanged, safe at any occupancy up to the latency; the transfer rules check those completions
   * - ``multiply_after_queued_divide``, ``directed_store_bypass``, ``directed_queued_source``, revision B's divide
       spacing
     - divider figures and lone latencies only
     - unchanged
   * - lone latencies (25 and 70), ``check_ready``, the workload's ``mul_cycles``
     - none on the occupancy
     - unchanged; the figure is printed and bounded by the sign-off limits

The scratch model is ``tests/cases/mul16/model.patch`` on a copy of the RTL. It wraps two release 1.0 multipliers
that take starts in turn, returns the held result of the one that holds it, and moves only the sequencer's start
rules to a 16-edge count, so the write-back request stays at *e* + 13 and a lone multiply completes at *t* + 25. It
copies the destination and tag at the write-back grant, because the next start can reload them at the edge at which
the write-back slot reads them. It was not synthesized and was not run at ``MUL_DIGITS`` = 1.

Results
-------

.. list-table:: Long-operation run
   :header-rows: 1

   * - Figure
     - Release 1.0 (``make check``)
     - Scratch model (``make bench-mul16``)
   * - Occupancy, MUL and DIV
     - 19, 64
     - 16, 64
   * - Latency to completion, MUL and DIV
     - 25, 70
     - 25, 70
   * - Sweep 0 offsets (MUL write-back)
     - -9 to 8 but 0
     - -9 to 8 but 0
   * - Sweep 1 offsets (DIV write-back)
     - -8 to 8 but 0
     - -8 to 8 but 0
   * - MUL MUL MUL at 0, 1, 2: completions
     - 25, 44, 63
     - 25, 41, 57
   * - MUL, MUL with invalid a, MUL: completions
     - 25, 26, 49
     - 25, 23, 46
   * - DIV 0, MUL 48, MUL 50, DIV 53: completions
     - 70, 73, 92, 134
     - 70, 73, 89, 137
   * - Start gaps of overlapping multiplies (count)
     - 19 (185), 20 (12), 21 (2)
     - 16 (184), 17 (9), 19 (6), 20 (3), 21 (1)
   * - Long operations checked by the transfer rules
     - 785
     - 782
   * - ``FIGURE mul_cycles`` (workload run)
     - 19
     - 16

The other worked cases of the interface gave the same edges on both designs. In the random runs the transfer rules
followed 378 and 307 long operations on release 1.0, and 75 in revision B's millicode run, whose stream of millicode
divides completed every five edges from edge 7. Coverage stayed at 100% of lines and branches for both revisions,
and mutants at 29 of 30 and 19 of 20, with the survivors of release 1.0 (16 and 102, in revision B 16 and 101).
Gate-level simulation passed every run on both netlists: 22 of 22 items
for revision A in 139 s and 24 of 24 for revision B in 174 s.

Each new check failed on its bad input, as the first failure of the run:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - First failure
   * - ``bench-stale-flags-bad``
     - model, final add reads the flags of the next multiply
     - a MUL's data (sign D for C) in ``test=overlap``
   * - ``bench-stale-picks-bad``
     - model, first picks from the shifted digits at a 16-edge start
     - a MUL's data in ``test=overlap``
   * - ``bench-early-writeback-bad``
     - release 1.0 with the request one edge early, and the model with one count
     - "held multiplier result taken before its final add"
   * - ``bench-divider-wait-bad``
     - model, divider granted two edges after its request
     - "divider write-back request waited more than one edge"
   * - ``bench-stream-bad``
     - model, divider first when both ask
     - a DIV completing at 2769 where the transfer rules give 2770
   * - ``bench-queued-commit-bad``
     - release 1.0, queued start blind to a start in the I stage
     - the worked case MUL 0, MUL 1, MUL 2
   * - ``bench-millicode-bad``
     - revision B, millicode divide ending its commitment in R2
     - the millicode stream's second divide at 11 instead of 12
   * - ``bench-mul16-release10``
     - release 1.0's bench on the model
     - sweep 1 (above), and nothing else

Not run or not seen
-------------------

- Four messages of the new checks were never the first failure on any bad input tried: "never completed", the two
  bounds on a completion before its start slot could come, and a queued start in a slot where ``issue_ready`` was
  high. The transfer rules or older checks stop those faults earlier.
- The extra bench with the bound assertions counts for coverage and mutants but not at a release, and gate-level
  simulation runs without it.
- The transfer rules do not follow the workload, directed, vector, exception, reset and register-port runs, nor the
  edges from a core reset until no long operation is outstanding, nor revision B's divides that may read either
  value of CONTROL bit 1.
- ``make bench-mul16-release10`` reads release 1.0's bench from commit 1a7a56b, so it needs the history in the clone
  and is not in CI.
