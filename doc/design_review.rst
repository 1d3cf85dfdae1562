skink-PDU Design Review
=======================

The architecture plan was reviewed against the requirements alone, before any design work, by reviewers who had
no part in it. Each looked for one kind of failure (ordinary operation, limits and errors and mode changes, and
budgets) and reported only faults that could be shown by a concrete case. The plan was fixed for each fault, and
the fixes are part of *skink-PDU Specification*. Row 9 was found later, while the specification was written from
the fixed plan, and rows 10 to 14 by a second reading of the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load of r5 is accepted at edge *t*, an ADD reading r5 is issued at *t* and a load of r9 is accepted at
       *t* + 1. The bypass compared against the load register, which holds r9 by R2, so the ADD read the old r5.
       The store port read its live-value entry at R1, before the load was recorded, and sent the old r5 as well.
     - high
     - A load write stage (valid, register number and 128 data bits) holds the load that the macros write at R1,
       and the bypass forwards from it. Each read port reads its own live-value entry with its own address, the
       store port at *t* + 2.
     - ``test=directed``: back-to-back loads with a reader and a STORE issued at the first load's edge, and
       readers at distances 0, 1 and 2
   * - 2
     - ``issue_ready`` comes from a flop, so after a MUL accepted at edge 0 it is still high at edge 1, and a
       second MUL accepted there has nowhere to wait. Holding ready low for the whole multiply instead stops ADD,
       SUB and SRP for 16 to 64 cycles.
     - high
     - A two-entry queue takes long operations at acceptance. ``issue_ready`` is lowered only when the queue
       could not take the operations that may still be accepted before the flop sees them, and a queued operation
       starts in an issue slot blanked one cycle ahead. Single-cycle operations do not wait for a busy unit.
     - ``test=directed`` and ``test=longops``: MUL MUL ADD, MUL MUL MUL, DIV DIV and MUL DIV back to back, with
       every ADD checked at 7 cycles
   * - 3
     - A DIV accepted at edge 0 writes back near edge 67, and a MUL accepted about 47 edges later reaches
       write-back at the same edge. One result is lost or lands in a slot that nobody reserved.
     - high
     - Each long unit holds its result until the sequencer grants a free write-back slot, kept free by lowering
       ``issue_ready`` six edges before the write. Results ready at one edge take successive slots.
     - ``test=longops``: MUL starts swept across a DIV's finish, every tag completing exactly once
   * - 4
     - A STORE of a register with a digit nibble above 9 fell under the data-exception rule, but the store path
       has no digit check and no completion.
     - medium
     - STORE moves any 128-bit value, checks nothing and never completes on the completion link.
     - ``test=directed``: STORE of non-decimal data
   * - 5
     - A core reset arrives after the ``clk`` side raised the acknowledge but before the master dropped
       ``csr_req``. The acknowledge is cleared, the access is done again, and its acknowledge is taken for the
       next read. A service reset alone can leave the old acknowledge visible to the first new request.
     - high
     - The ``clk``-side handshake flops are reset by the synchronized service reset and not by the core reset. A
       core reset only holds off the access and clears the registers. The service side stays in reset for at
       least three service cycles after its reset is released.
     - ``test=reset_core`` and ``test=reset_service``: each reset alone in every handshake phase, and an access
       in the first cycle after each reset ends
   * - 6
     - The next revision's zero-sign change needs two inverting spare gates and up to 60 um of detour, about 90
       to 150 ps at the slow corner, against 60 ps reserved. A zero flag taken from the truncated sum would also
       turn an overflow of -10\ :sup:`31` into +0.
     - medium
     - Zero means an exact zero, computed from the operands and registered at E2, and the change gates the
       sign-of-a input of the E3 sign select. Those paths keep 150 ps of slack, and a spare cluster lies within
       10 um of the sign select.
     - ``test=directed``: overflow that truncates to zero digits. Timing report of the sign-select paths in this
       revision, and sign-off of the next one (run r12: the two spare gates lie within 4 um of the select, and the
       sign path keeps 743 ps of setup slack).
   * - 7
     - The floorplan put the divider (about 2,000 um\ :sup:`2`) with issue and the S and C reads in the
       56 x 55 um west middle band, about 92% dense, while the A and B band sat at 17%.
     - medium
     - The divider moves to the A and B middle band and into the east strip, which brings every region to
       between 26% and 51% by the estimate.
     - placed density map and congestion map
   * - 8
     - Spares on a 40 um grid give at most 20 small clusters, 0.24% of the cell area, and leave the grid centres
       40 um (Manhattan) from every cluster.
     - medium
     - 35 clusters on a 28 um grid, each of six sets of a scan flop and eight gates, 2.3% of the cell area.
     - spare-coverage script on the final layout
   * - 9
     - The plan let a STORE see every write that an operand sees. A result issued at *t* - 4 is written at
       *t* + 2, the edge at which the store read of a STORE issued at *t* captures its address, and the macro
       returns the old data, so the STORE sends the previous value.
     - high
     - The specification first narrowed the STORE's rule by one edge. Row 11 replaced that with a store bypass,
       so a STORE now sees what an operand sees.
     - ``test=directed``: STORE at distances 4 and 5 from the operation that writes its register

   * - 10
     - A MUL is about to write back, a DIV with a zero divisor waits in the queue, and one blanked slot *s* serves
       both the DIV's start and the MUL's write-back. The DIV completes through its own slot at *s* + 6, the
       same edge as the long result, and one completion is lost.
     - high
     - A blanked slot serves a queued start or a write-back, never both. The sequencer already planned them in
       different slots; the specification said otherwise and was corrected.
     - ``test=longops``: queued DIV and REM with a zero divisor and queued operations with a data exception,
       swept across a MUL's and a DIV's write-back
   * - 11
     - An ADD to r5 is issued at edge 0 and a STORE of r5 at edge 4, which the visibility rule allows. The store
       read captures its address at edge 6, the edge that writes r5 into the macros, and sends the old value.
     - high
     - A store bypass takes the result from the completion register when the register written at the store
       read's edge is the STORE's. This replaces the narrower STORE rule of row 9.
     - ``test=directed``: STORE at distances 3, 4 and 5 from ADD and SRP and from a long write-back
   * - 12
     - A queued DIV reads its divisor only at its start, up to about 130 edges after acceptance. A load or an ADD
       to that register accepted after the DIV changes the quotient, although the rule is stated by issue edge.
     - medium
     - The specification states that a queued operation reads its sources at its start, and the core never writes
       a source of an accepted operation before that operation completes. The testbench asserts it on its own
       stimulus.
     - assertion in the testbench, seen to fail with ``make bench-rule-bad``
   * - 13
     - The 62-digit dividend has two sign nibbles. With the sign of a, a product +10\ :sup:`30` x -10 whose low
       half were +0 would divide back to +10\ :sup:`30`. With the sign of c, -2 x -3 (high half -0) would divide
       back to -2.
     - medium
     - None needed. The dividend takes the sign of a, and MUL always carries the sign of a nonzero product,
       because its zero-digit case is an overflow that keeps the exact sign. The specification now says so.
     - ``make model`` and ``test=directed``: both products divided back
   * - 14
     - A read is acknowledged on the ``clk`` side and a core reset follows before the service side captures the
       data. If the read data register were cleared by the reset, the service side could capture a mixture. A
       service reset during which the pins change could likewise change the address and data under an access
       that a core reset had held off.
     - medium
     - The read holding register has no reset and loads only at an access, which was already the case. The
       service side's address and data now load only while no request is registered.
     - ``test=reset_core`` and ``test=reset_service``: core reset swept across the acknowledge, and a service
       reset with changing pins swept against the end of a core reset

The review also recomputed, and found sound, the 7-cycle add count and the port budgets at the slow corner, the
macro read and write paths with the derate for the typical-only model, the multiply accumulate loop (about 940 of
1,035 ps at RVT), the two-cycle divide loop, the quotient range of the double-length divide, hold with the early
macro clock (whose offset shrinks to about half at the fast corner), the IR drop from the M6 pins with 2 mW per
macro, the pin counts per edge and the cell total.

The platform's simulation model of the macro is single-port and ORs writes into the word, so the wrapper is
simulated with the project's own two-port model.

Release 1.1: the multiplier held 16 cycles
------------------------------------------

Release 1.1 lets the multiplier take a start every 16 edges and keeps its latency of 19 (*skink-PDU Specification*,
Long operations). The change was reviewed against the requirements, the plan's description of the change and release
1.0's specification, RTL and testbench. Cases were worked through it edge by edge, and release 1.0's testbench was
run on a 16-edge scratch model, made of two release 1.0 multipliers taking starts in turn behind a 16-edge start
count. Five faults were shown, and the specification carries the fix for each. The project's own scratch model of
that kind ran the revised bench before the RTL changed (run r16) and was then retired. The bad inputs named below
are patches of the release 1.1 RTL in ``tests/cases/mul16/`` (run r17).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A MULH of +10\ :sup:`30` by +10 is accepted at *t* and a MUL of -2 by +3 at *t* + 1, so the MUL starts at
       *e* + 16. Final-add flag copies taken at *e* + 18 come from the working flags that the MUL replaced at
       *e* + 17, and the MULH returns -0 with condition code 3 and status 3 instead of +1 with condition code 2.
     - high
     - The final add's copies of the high-half and sign flags are loaded with the last partial product at
       *e* + 17.
     - ``test=longops`` and ``test=overlap``: the MULH of +10\ :sup:`30` by +10 and the MUL of -2 by +3 at distance 1
       and at the measured occupancy, with their outcomes typed in, and 20 MUL and MULH pairs 1 to 20 edges apart
       with opposite high-half flags and signs, against the reference model. The release 1.1 RTL with
       ``tests/cases/mul16/stale_flags.patch`` (``make bench-stale-flags-bad``) must fail.
   * - 16
     - Sweep 1 of release 1.0's early-completion case places its multiplies 63 + *delta* - 19 (or - 38) edges
       after a divide, so that the early operation's start slot falls *delta* edges from the divide's write-back
       slot. With a 16-edge occupancy every offset drops by 3 (or 6), none reaches 6, and the bench stops with "no
       queued early completion started 6 edges from the DIV write-back" on a correct design (seeds 1 to 5 on the
       scratch model).
     - high
     - The bench measures each long unit's occupancy, as it measures the latency, and derives the sweep targets
       from it. The bench is revised and locked before the RTL changes.
     - ``test=longops`` measures both occupancies and derives both sweeps from them. On the release 1.1 RTL
       (``make check``) every offset from -6 to 6 but 0 is required and reached. Release 1.0's bench must fail the
       release 1.1 RTL in that sweep alone (``make bench-release10``, run r17).
   * - 17
     - One count for starts and write-back, loaded with 16, requests the write-back slot at *e* + 10 and blanks
       slot *e* + 12. The result register takes the held result at *e* + 17, before the final add at *e* + 19, so
       a stale result is written and the MUL completes at *t* + 22 instead of *t* + 25.
     - medium
     - The write-back keeps its own count, loaded with 19, and requests its slot at *e* + 13 as in release 1.0.
       Only the start rules use the 16-edge count.
     - ``test=longops``: a lone MUL due at *t* + 25, and the transfer rules on every long operation. The bound
       assertions ``tb/pdu_mul_checks.sv`` and ``tb/pdu_issue_checks.sv`` (bound by ``tb/pdu_checks_bind.sv`` in the
       extra bench of ``signoff/pdu.toml``, run under coverage and mutants): every held multiplier result is taken
       after its own final add and before the next one, and a divider write-back request waits at most one edge.
       The release 1.1 RTL with ``mul16/early_request.patch`` or ``mul16/one_counter.patch``
       (``make bench-early-writeback-bad``) or with ``mul16/divider_wait.patch`` (``make bench-divider-wait-bad``)
       must fail these assertions.
   * - 18
     - At *e* + 17 the last partial product of a multiply shifts the multiplier digits and picks while the
       multiply started at *e* + 16 loads its first ones. If the shift wins, the second multiply's first partial
       product uses stale picks.
     - low
     - The load has priority over the shift, which is never used.
     - ``test=longops``: four chains of 16 multiplies on random operands, the MUL and MULH pairs, and divide streams
       across the multiplier's occupancy, against the reference model and the transfer rules.
       The release 1.1 RTL with ``mul16/stale_picks.patch`` (``make bench-stale-picks-bad``) or with
       ``mul16/divide_first.patch`` (``make bench-stream-bad``) must fail.
   * - 19
     - The change was first put at under 1% of the cell area, but 250 scan flops of 0.3645 um\ :sup:`2` are
       91 um\ :sup:`2`, 1.2% of release 1.0's 7,430 um\ :sup:`2` before their enables.
     - low
     - The specification derives 97 to 130 um\ :sup:`2` with the enables (1.3% to 1.7%), which raises the
       utilization of release 1.0's outline by 0.4 to 0.55 point, to about 51.7% to 51.8%.
     - ``make check-layout`` on release 1.1's final layout: utilization within 50% to 52%

The change was reviewed a second time, by a reviewer who had no part in the design, against the requirements and the
changed specification alone. Cases were worked through the sequencer's rules edge by edge, and five more faults were
shown. Each is a gap or a contradiction in the text, and none needs a change to release 1.0's sequencer, which
release 1.1 keeps apart from the 16-edge start count. The specification now states what that sequencer does. Edges
are counted from the first acceptance, and edges in release 1.0 are given where they differ.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - MUL accepted at 0, 1 and 2, the first in its own slot (*e* = 3). The text checked a queued start against the
       start count alone, which a start loads at *e*. After edge 14 the count is 5 and the second MUL is planned for
       slot 16. After edge 15 the count still holds the first multiply's 4, so the third is planned for slot 17, and
       starts sampled at 19 and 20 collide.
     - high
     - A start of a unit is planned, or taken in its own slot, only while no other start of that unit is committed
       (planned, or in the I, R1 or R2 stage), as in release 1.0's sequencer. The three multiplies start in slots 0,
       16 and 32 and complete at 25, 41 and 57.
     - ``test=longops``: the worked case MUL 0, MUL 1, MUL 2 with its completion edges from the transfer rules (25, 41
       and 57 on release 1.1, 25, 44 and 63 on release 1.0), and the transfer rules on every long operation of
       ``test=longops``, ``test=overlap`` and the random runs. The release 1.1 RTL with
       ``mul16/queued_commit.patch`` (``make bench-queued-commit-bad``) must fail on the transfer rules in
       ``test=overlap`` and ``test=longops``. The worked case itself passes there, because the first multiply's
       write-back request blocks planning while the second is in the I stage.
   * - 21
     - The next start after an early completion in a long operation's slot was undefined, and the interface let a
       waiting operation leave the queue only an occupancy after the other's start slot. MUL at 0, MUL with an
       invalid a at 1 and MUL at 2: the third completes at 57 by the interface, or about 42 or 45 by the plan. MUL
       with an invalid a at 0 and MUL at 1: the second starts in its own slot or waits, completing at 26 or about 30
       or 41.
     - medium-high
     - The decision between own slot and queue is made at decode, and a committed start counts as a start. An early
       completion never loads the counts and ends its commitment when it leaves R2 at *s* + 3, so the next start of
       its unit can take its own slot from *s* + 3 or a queued slot from *s* + 5. The cases complete at 25, 23 and
       46 (release 1.0: 25, 26 and 49), and at 7 and 30. A zero divisor and a divide sent to millicode behave alike.
     - ``test=longops``: MUL, MUL with an invalid a, MUL, then MUL with an invalid a followed by a MUL at 1, 2 and 3,
       and a DIV with a zero divisor followed by a DIV, each completion edge and status checked. Revision B's
       ``test=millicode``: divides sent to millicode and offered at every edge complete every five edges from 7,
       and ``millicode_bad/early_release.patch`` (``make bench-millicode-bad``) must fail.
   * - 22
     - Transfers had every early completion at *t* + 7 and in acceptance order, while the plan had a queued one at
       its slot + 7. MUL at 0, then MUL with an invalid a at 1: the second completes at 23, seven edges after its
       slot 16.
     - medium
     - An early completion comes seven edges after its slot, which is the acceptance edge or the blanked start slot
       of a long operation that waited in the queue. The order of acceptance holds only for operations that complete
       seven edges after acceptance.
     - The transfer rules in ``test=longops``, ``test=overlap`` and the random runs check the edge of every long
       operation's completion, early ones included. ``test=longops``: the early-completion sweeps and the worked
       cases of row 21.
   * - 23
     - (a) The order of a queued MUL and a queued DIV that can both start after one edge was not stated. With DIV at
       0 and 1 and MUL at 48 and 50, both waiting operations can take slot 64. (b) The interface let a waiting
       operation be delayed only by the other unit's start or write-back, but its own unit's write-back goes ahead
       too (MUL at 0 and 15, whose earliest slot 18 is the first one's write-back), and a queued start never
       directly follows another.
     - medium
     - The oldest queue entry that can start is planned, as the RTL does. A queued operation takes the first slot,
       from its earliest one, that is not a write-back slot and does not directly follow another queued start. In
       (a) the DIV takes slot 64 and the MUL slot 67, and accepted in the other order, the MUL takes 64 and the DIV
       67. In (b) the second MUL takes slot 19.
     - ``test=longops``: both orders of (a), completing at 70, 134, 73 and 92, and at 70, 73, 89 and 137 on release
       1.1 (70, 73, 92 and 134 on release 1.0), and (b), with the second MUL completing at 44.
   * - 24
     - Multiplier phases said that every edge from *e* + 2 on is that of release 1.0, but release 1.0 clears sum,
       carry and low carry at *e* + 2, which release 1.1 replaces at *e* + 3. The reason given for restarting the
       phase counter at *e* + 1 could be read one edge off against "decoded one edge ahead".
     - low
     - The clear is named as the one exception. The specification states that an enable flop is loaded one edge
       before it acts, from the value that the counter takes at that edge, so the value taken at *e* still serves
       the previous multiply's last partial product and the restart at *e* + 1 stands.
     - ``test=longops``: the overlapping-multiply checks, MUL and MULH pairs 16 to 19 edges apart against the
       reference model, on the release 1.1 RTL (``make check``).

The first review also worked through, and found sound, the phase table against release 1.0's RTL, the staging
registers for the operands, the clear's replacement at the register input (no logic level added to the accumulate
loop), the phase counter restarting one edge after a start, and the write-back priority (a multiplier result taken
at *e* + 20, a divider request waiting at most one edge). The other checks of release 1.0's testbench (a lone MUL at
*t* + 25, the queue filling, multiply starts across a divide's finish, the random, directed, exception and reset
runs) passed on the scratch model, and pass on the release 1.1 RTL (run r17). On that RTL, release 1.0's testbench
stops only in sweep 1 of the early-completion case of row 16, which reaches neither offset -2 nor offset 6, so the
part of its long-operation run after that sweep is not run.

The second review found sound the lone multiply's edges (request at *e* + 13, slot *e* + 15, result held at
*e* + 19 and taken at *e* + 20), the table of two multiplies in flight for an own-slot second start, every shared
register of two multiplies started 16 edges apart (each is read and reloaded at the same edge, so the old value is
used), one destination and tag register for each unit, a divide's completion at *s* + 70 or *s* + 71, the
queue and ``issue_ready`` rules, and the size estimate of 97 to 130 um\ :sup:`2`, which leaves 47 to 80 um\ :sup:`2`
below 52% utilization.
