r17: the testbench's bad cases on the release 1.1 RTL
=====================================================

r17 moved the bad cases of the testbench's checks of overlapping multiplies from the 16-edge scratch model of r16
onto the release 1.1 RTL, ran release 1.0's testbench on that RTL, and ran the locked testbench once with
``MUL_DIGITS`` = 1. Everything ran in the working build with Verilator 5.046 at ``-j 4``, on commit 2a51258, whose RTL
and testbench are those of cb6f2be. No flow stage ran.

The locked testbench passes the release 1.1 RTL. ``signoff run signoff/pdu.toml --only lock,design,bench -j 2``
(on a80f522, same RTL and testbench) gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 35 s
    figures: bench_alu_ops_per_kcycle=1000 bench_add_latency_cycles=7 bench_mul_cycles=16 bench_div_cycles=64 bench_cycles=7135

Bad cases
---------

Each patch in ``tests/cases/mul16/`` now breaks a copy of the release 1.1 RTL in the place that its row of the test
cases names, and ``model.patch`` and ``make bench-mul16`` are gone. ``millicode_bad/early_release.patch`` applied to
revision B's sources from ``make revb-source`` with an offset of five lines, and was rebased so that it applies
exactly. The make line of the CI job (seven bad-case targets, ``bench-assertions`` and ``bench-assertions-bad``) ran
in 262 s and exited with status 0. ``bash -n .ci/run`` passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault in the release 1.1 RTL
     - First failure in r16 (model or release 1.0)
     - First failure in r17 (release 1.1)
   * - ``bench-stale-flags-bad``
     - final-add flag copies loaded from the staging flags
     - a MUL's data in ``test=overlap``
     - the first MUL of the worked case MUL 0, MUL 1, MUL 2 (tag 17, issued at 399) with sign D and condition
       code 1 for C and 2
   * - ``bench-stale-picks-bad``
     - the last digit shift wins over the load, in the digit select and the register
     - a MUL's data in ``test=overlap``
     - the second MUL of that worked case (tag 57, issued at 400) with a product of +0
   * - ``bench-early-writeback-bad``
     - write-back request one edge early, and the write-back count loaded with 16
     - "held multiplier result taken before its final add", both
     - the same assertion, logged at ``[103000]`` and ``[101000]``
   * - ``bench-divider-wait-bad``
     - a divider request that lost an edge waits one more
     - "divider write-back request waited more than one edge"
     - the same assertion, logged at ``[2379000]``
   * - ``bench-stream-bad``
     - the divider granted first
     - a DIV completing at 2769 where the transfer rules give 2770
     - the same (tag 30, accepted at 2699)
   * - ``bench-queued-commit-bad``
     - a queued start looks for a committed start in R1 and R2 alone
     - the worked case MUL 0, MUL 1, MUL 2
     - the transfer rules, at a MUL accepted at 6577 due at 6634 (``test=overlap``) and a MULH accepted at 22315
       due at 22372 (``test=longops``)
   * - ``bench-millicode-bad``
     - revision B, a millicode divide ending its commitment in R2
     - the millicode stream's second divide at 11 instead of 12
     - the same (tag 49, accepted at 1854, completed at 1864 instead of 1865)
   * - ``bench-assertions-bad``
     - write-back request one edge early
     - on release 1.0, the long-operation run on the assertion
     - all three runs on the same assertion

The queued-commit case no longer stops on the worked case. With the 16-edge start count, a queued multiply is planned
11 edges after the running one started, for slot *e* + 13, and the running multiply's write-back request at *e* + 13
blocks planning at the edge at which the queued one is in the I stage. The worked case therefore completes at 25, 41
and 57 with the fault. When a write-back slot moves a queued start by one edge, nothing covers its I stage, and the
multiply behind it is planned two edges after it. A probe bound to ``pdu_issue`` in a scratch build showed this in
the divide streams of ``test=overlap``, where a divide's grant moved the queued start to slot 6609, the slot that the
transfer rules give, and the next MUL was planned for 6611, so two starts came two edges apart. The target now
expects the transfer rules' message in both runs.

The RTL then changed twice (r18): the accumulate selects became one-hot flops, and the staging registers lost their
load enable. ``stale_flags.patch`` and ``stale_picks.patch`` were regenerated against it, and every bad-case target,
``bench-assertions``, ``bench-assertions-bad`` and ``bench-release10`` ran again on f387d24 and passed. The first
failures were those above, except that ``bench-stale-flags-bad`` now stops on an earlier multiply of the overlap
run, the MUL/MULH pair of tag 36 issued at 181, with sign D for C::

    BENCH FAIL: tag 36 opcode 2 issued at 181: got dest 52 write 1 cc 0 status 0 data 0000000000000000000000000000000d, expected dest 52 write 1 cc 0 status 0 data 0000000000000000000000000000000c (test overlap, clk edge 221)

Release 1.0's testbench on release 1.1
--------------------------------------

``make bench-release10`` runs release 1.0's testbench (commit 1a7a56b, without the bound checks) on the release 1.1
RTL with every plusargs entry of ``design.json``. Ten runs passed, and the long-operation run stopped in sweep 1 of
the early-completion case, as review row 16 expects. The target passed::

    early completions against the DIV write-back, start slot offsets reached: -14 -13 -12 -11 -10 -9 -8 -7 -6 -5 -4 -3 -1 1 2 3 4 5
    BENCH FAIL: no queued early completion started -2 edges from the DIV write-back (test longops, clk edge 12768)

The offsets are exactly those of the scratch model in r16. The lone latencies (25 and 70), the sweep against the
multiplier's write-back (-9 to 8 but 0), the queue filling and the multiply starts across a divide's finish passed
before the sweep. The rest of that run was not reached. Its workload run gave ``FIGURE mul_cycles 16``.

One multiplier digit a cycle
----------------------------

``make bench-mul-digits-1`` sets ``MUL_DIGITS`` to 1 in a copy of ``pdu.sv`` and runs the locked testbench with the
bound checks. The copy built without a warning under the flags of the other copies. Every run that issues a
multiply stopped on the testbench's fixed due edge of a multiply that found its unit free, so the target failed:

.. list-table::
   :header-rows: 1

   * - Run
     - First failure
   * - ``test=workload``
     - tag 31 opcode 2 accepted at 199 with its unit free completed at 239, expected 224
   * - ``test=directed``
     - tag 59 opcode 2 accepted at 3362, completed at 3402, expected 3387
   * - ``test=longops``
     - tag 11 opcode 2 accepted at 75, completed at 115, expected 100
   * - ``test=vectors``
     - tag 14 opcode 2 accepted at 1512, completed at 1552, expected 1537
   * - ``test=random +seed=1`` and ``+seed=2``
     - tags 26 and 13, opcode 2, accepted at 75, completed at 115, expected 100
   * - ``test=reset_core``
     - tag 59 opcode 3 accepted at 119, completed at 159, expected 144
   * - ``test=reset_service``
     - tag 37 opcode 2 accepted at 306, completed at 346, expected 331
   * - ``test=csr``
     - tag 32 opcode 2 accepted at 2581, completed at 2621, expected 2606
   * - ``test=exceptions``
     - tag 35 opcode 3 accepted at 420, completed at 460, expected 445
   * - ``test=reset_port``
     - none (BENCH PASS, no long operation)

Each multiply completed 40 edges after acceptance, which is the specification's latency of 34 plus the six edges
that give 25 at two digits a cycle. No run got as far as the workload's ``FIGURE`` lines or the long-operation run's
latency and occupancy lines, so the occupancy of 31 was not measured. The only ``FIGURE`` line was
``FIGURE cycles 22191`` from ``test=reset_port``. The data of a product at one digit a cycle was never compared.

Not run or not seen
-------------------

- CI did not run on a clean clone. The job in ``.ci/run`` was checked with ``bash -n`` and by running its make line in
  the working build.
- ``make check`` (coverage, mutants and revision B's testbench) and gate-level simulation were not run.
- The worked-case message of the transfer rules is now the first failure of no bad case. r16 saw it stop release 1.0
  with the queued-commit fault.
- ``bench-release10`` leaves out the bound checks, which release 1.0 did not have.
- At ``MUL_DIGITS`` = 1 the RTL was neither synthesized nor checked for data, and the occupancy is unmeasured.
