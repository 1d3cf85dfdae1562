skink-PDU Specification
=======================

The packed-decimal unit (PDU) is an execution unit of a mainframe core. It adds, subtracts, multiplies, divides
with remainder, shifts and rounds, and compares signed decimal numbers of 31 digits, and it sets a condition code
and reports invalid digits. It keeps its own copy of the core's 128 vector registers in 16 two-port SRAM macros.
The unit is one flat block, ``pdu``, in ASAP7 at 937.5 MHz. It was planned at about 48,000 standard cells, and
release 1.0 measures 52,209 logic cells at RTL freeze (see Size at RTL freeze). There is one unit per core.

Decoded operations arrive from vector issue on a valid/ready link, load data returns on a second link, store data
leaves on a third and results leave on the completion link. A register port on a slower, asynchronous service
clock reaches the unit's control and status registers. The ports, registers and codes are listed in *skink-PDU
Interface*.

Data format
-----------

A register holds 31 BCD digits and a sign. Digit 30 (the most significant) is in bits 127:124 and digit 0 in bits
7:4. The sign is in bits 3:0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Sign nibble
     - Meaning
   * - A, C, E, F
     - plus
   * - B, D
     - minus
   * - 0 to 9
     - invalid

Results always carry C (plus) or D (minus). An operand is invalid when any digit nibble is above 9 or its sign
nibble is below A. Values are sign and magnitude, so +0 and -0 are equal.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 10 38 38

   * - Code
     - Name
     - Reads
     - Result written
     - Condition code and status
   * - 0
     - ADD
     - a, b
     - low 31 digits of a + b
     - cc by result. Overflow gives cc 3 and status 3.
   * - 1
     - SUB
     - a, b
     - low 31 digits of a - b
     - as ADD
   * - 2
     - MUL
     - a, b
     - low 31 digits of the 62-digit product a x b
     - as ADD. Overflow when the high 31 digits are not zero.
   * - 3
     - MULH
     - a, b
     - high 31 digits of a x b
     - cc by the written value, status 0
   * - 4
     - DIV
     - a, b, and c when ``issue_use_c`` is set
     - quotient of the 62-digit dividend c:a by b
     - cc by result. Divide exception gives status 2.
   * - 5
     - REM
     - as DIV
     - remainder of c:a by b
     - as DIV
   * - 6
     - SRP
     - a
     - a shifted by ``issue_shift`` and rounded with ``issue_round``
     - cc by result. Overflow (a nonzero digit lost on the left) gives cc 3 and status 3.
   * - 7
     - CMP
     - a, b
     - nothing
     - cc 0 equal, 1 a low, 2 a high. Status 0.
   * - 8
     - STORE
     - a
     - nothing. Register a is sent unchanged on ``store_data``.
     - no completion
   * - 9 to 15
     - reserved
     - nothing
     - nothing
     - cc 0, status 4

"cc by result" means condition code 3 on overflow, else 0 when the written digits are all zero, else 1 for a
minus and 2 for a plus result. An overflowing result is written truncated to its low 31 digits. The fields
``issue_shift`` and ``issue_round`` are used by SRP alone, and ``issue_src_c`` and ``issue_use_c`` by DIV and REM
alone.

Signs
~~~~~

A result whose written digits are all zero and that did not overflow takes the sign of a (C when a is plus, D when
a is minus). Every other result takes the sign of the exact, untruncated result:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - Sign of a nonzero or overflowing result
   * - ADD, SUB
     - sign of the signed sum
   * - MUL, MULH, DIV
     - sign of a exclusive-or sign of b
   * - REM, SRP
     - sign of a

An overflow that truncates to zero digits therefore keeps the exact sign with condition code 3. For example
-5 x 10\ :sup:`30` plus -5 x 10\ :sup:`30` writes zero digits with sign D. For ADD and SUB, a zero result without
overflow occurs exactly when the magnitudes are equal on an effective subtraction or both operands are zero on an
effective addition. The adder computes this zero flag from the operands and registers it at E2.

Shift and round
~~~~~~~~~~~~~~~

The shift count *n* is ``issue_shift`` read as a 6-bit two's complement number (-32 to 31).

* For *n* > 0, the magnitude moves *n* digits to the left with zeros shifted in. Overflow occurs when a nonzero
  digit is lost. No rounding takes place.
* For *n* = 0, a is written unchanged with its sign normalized to C or D.
* For *n* < 0, the magnitude moves -*n* digits to the right. Let *d* be the last digit shifted out, digit
  (-*n* - 1) of a, where digits above 30 are zero. When *d* + ``issue_round`` is 10 or more, the shifted magnitude
  is incremented by one. ``issue_round`` is used as given, so a value of 10 to 15 always rounds up.

Divide
~~~~~~

The dividend has 62 digits. Its high 31 digits are those of c, or zero when ``issue_use_c`` is clear, and its low
31 digits are those of a. Its sign is the sign of a, and the sign of c is checked for validity and otherwise
ignored. A product divides back correctly when MULH gives c and MUL gives a, because MUL always carries the sign of
a nonzero product: when its 31 digits are zero and the product is not, it has overflowed and keeps the exact sign.
For example +10\ :sup:`30` x -10 gives MULH -1 and MUL -0 with condition code 3, and that pair divided by +10 gives
-10\ :sup:`30`. MULH may take the sign of a instead (-2 x -3 gives MULH -0 and MUL +6), which the divide ignores. The quotient is truncated toward zero. A divide exception occurs when the digits of b are all zero, or
when the quotient needs more than 31 digits, which is exactly when the magnitude of c is not less than that of b.

Exceptions
~~~~~~~~~~

A data exception (status 1) occurs when an operand that the operation reads is invalid. Operand a is checked for
every operation except STORE and the reserved opcodes, operand b for ADD, SUB, MUL, MULH, DIV, REM and CMP, and
operand c for DIV and REM when ``issue_use_c`` is set. A data exception takes priority over a divide exception.
Any exception writes nothing and gives condition code 0. STORE checks nothing and never raises an exception.

Pipeline
--------

Edges are rising edges of ``clk``, counted from edge 0, at which ``issue_valid`` and ``issue_ready`` are both
sampled high. The issue register captures every ``issue_*`` field at every edge.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Captured
   * - 0
     - I
     - issue register
   * - 1
     - R1
     - macro read addresses (from the I-stage register numbers), live-value entries for A, B and C
   * - 2
     - R2
     - operand registers A, B and C after live-value select, bypass and digit check, with the invalid and
       zero-divisor flags
   * - 3
     - E1
     - adder or shifter first stage. A long operation starts its unit in this cycle.
   * - 4
     - E2
     - adder or shifter second stage, adder zero flag
   * - 5
     - E3
     - result register, through the result mux
   * - 6
     - W
     - register-file write of the R bank from the result register, completion register
   * - 7
     -
     - the core samples ``complete_valid``

The adder and the shifter are three-stage datapaths without stalls. They take their inputs straight from the
operand registers, hold internal registers at edges 3 and 4, and their outputs are captured in the result register
at edge 5.

Add count
~~~~~~~~~

An ADD or SUB must reach the completion port within seven cycles of issue, because the core's scheduler wakes
dependents on that count. The stages account for it as follows. The issue register takes one cycle because every
input is registered first. Reading takes two, because the macro's 218 ps read access would leave too little of a
cycle for the live-value select, the bypass and the digit check behind it. The address is therefore registered at R1
and the data selected in R2. A 31-digit excess-3 adder with complement and recomplement needs three stages at this
clock (operand preparation, prefix carries and zero flag, then sum correction with recomplement and sign select). W
writes the macros and loads the completion register, since every output leaves a register, and the last cycle
carries the completion to the core, which samples it at edge 7. That makes exactly seven edges with none to spare,
so no stage may be added to this path.

Store path
~~~~~~~~~~

A STORE accepted at edge *t* goes through I and R1 like any other operation. The S macros capture its address at
*t* + 2, from the R1-stage register number, and its live-value entry is read at the same edge. The store register
(``store_valid``, ``store_tag``, ``store_data``) is loaded at *t* + 3, so the core samples ``store_valid`` at
*t* + 4.

The R macros are written at *t* + 2 with the result of an operation issued at *t* - 4, and a macro read at its own
write edge returns the old data. The store register therefore takes its data from the completion register, which
holds that result during the cycle after the write, when the register number written at *t* + 2 equals the STORE's.
The comparison is made during R1 against the result register and registered at *t* + 2, so the completion
register's data crosses from the east strip to column S in a full cycle. A load written at *t* + 2 was accepted
after the STORE and is not forwarded.

Register file
-------------

Each of the four read ports (A, B, C and store S) has its own copy of the registers, and each copy is written by one
of the two write ports (result R and load L). Each copy is split into a high doubleword H (bits 127:64) and a low
doubleword L (bits 63:0). That gives 4 x 2 x 2 = 16 two-port macros of 128 words by 64 bits, one
``fakeregfile_128x64`` each, named ``u_rf/<port>_<bank>_<half>`` (for example ``a_r_h``). The result writes eight
macros and the load return writes the other eight. The write mask is tied to all ones. A read and a write of one
address at one edge return the old data. Neither the macros nor the live-value table is reset, so a register that
has not been written since the last core reset reads an undefined value.

A load accepted at edge *t* is held in the load register at *t*. At *t* + 1 the L macros write it from the load
register and the load write stage copies it.

Live-value table
~~~~~~~~~~~~~~~~

The live-value table is 128 flops, one per register, that record whether R or L wrote the register last. It is
written at the macros' write edge (R at W, L at *t* + 1 of the load). Each read port reads its own entry with its
own address, A, B and C at R1 and S at *t* + 2. When a result and a load return write one register at one edge, L is
recorded and ``STATUS.write_conflict`` is set.

Visibility
~~~~~~~~~~

An operation issued at edge *t* reads every load accepted at an edge up to and including *t*, the result of every
single-cycle operation issued at an edge up to and including *t* - 4, and every long result whose completion was
sampled by edge *t*.

The rule holds for a STORE in the same way. The result of an operation issued at *t* - 4 is written at *t* + 2, the
edge at which the store read captures its address, and reaches the store register through the store bypass.

The core relies on this rule as follows. It never issues an operation that reads a register before the register's
value is visible by the rule. It never writes a register, by load or by operation, that an accepted operation will
read until that operation has completed. This matters most for a queued MUL, MULH, DIV or REM, which reads its
sources only at its start, up to about 130 edges after its acceptance. The core never rewrites the register of a
STORE issued at *t* before edge *t* + 3, and never has two writes of one register outstanding.

Bypass
~~~~~~

Each of the operand ports A, B and C has a bypass mux in front of its operand register. The mux is set at R2 from
register numbers compared during R1 and picks, highest priority first:

#. the result register (E3), for a result that the macros write at *t* + 2,
#. the load write stage, for a load written at *t* + 1,
#. the completion register (W), for a result written at *t* + 1,
#. the macro data of the bank that the live-value entry names.

Only entries that write count, so a CMP, an exception or an empty slot never matches. The 128-bit result thus fans
out to eight R macros and to three bypass muxes.

Long operations
---------------

MUL and MULH use the multiplier and DIV and REM the divider. Both units run beside the single-cycle stream, and a
single-cycle operation waits for a long one only through the blanked slots and the full queue described below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 48

   * - Unit
     - Latency (edges)
     - Occupancy (edges)
     - Make-up of the latency
   * - multiplier, ``MUL_DIGITS`` = 2
     - 19
     - 16
     - working operands with the hard multiples of a, and the first partial product (2), 16 accumulate cycles of
       two digits (31 / 2 rounded up), final carry-propagate add (1)
   * - multiplier, ``MUL_DIGITS`` = 1
     - 34
     - 31
     - as above with 31 accumulate cycles
   * - divider
     - 64
     - 64
     - divisor multiples (1), 31 quotient digits of two cycles each, final correction (1)

The latency counts from the edge *e* that samples the unit's start to the edge that loads its result into the
unit's holding registers. The occupancy counts from *e* to the first edge that can sample the unit's next start.
The start is a one-cycle pulse in the E1 cycle of the operation's slot, so *e* is three edges after the slot. The
divider takes its next start once it holds its result. The multiplier takes it three edges earlier, while the
previous multiply finishes its last partial product, its last accumulate and its final add, so its occupancy is its
number of accumulate cycles.
Release 1.0 held the multiplier for its whole latency, and its back-to-back multiplies complete 19 edges apart.

The sizing parameter ``MUL_DIGITS`` was set once, at the first synthesis of release 1.0, to come nearest to 48,000
cells. Both settings give more cells than that (the multiplier alone is 14,400 cells at 2 and 12,800 at 1). At 1,
release 1.0 would have completed back-to-back multiplies 34 edges apart, two more than the workload bound below
allows, and only 2 holds the multiplier for the 16 cycles of the requirements. ``MUL_DIGITS`` is therefore 2.

Multiplier phases
~~~~~~~~~~~~~~~~~

A multiply loads the multiplier's registers at these edges, counted from the edge *e* that samples its start. Each
enable leaves a flop, because it drives a whole register bank. The flop is loaded one edge before the load that it
enables, from the value that the phase counter takes at that same edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Loaded
   * - *e*
     - staging registers: multiplicand a, the 31 multiplier digits of b, the high-half flag and the sign flags of a
       and b
   * - *e* + 1
     - working multiplicand, multiplier digits, first picks, high-half flag and sign flags, and the multiples 3, 7
       and 9 of a, formed from the staging multiplicand
   * - *e* + 2
     - first partial product, with the digit and pick shift
   * - *e* + 3 to *e* + 17
     - next partial products, with the digit and pick shift. The last, at *e* + 17, also loads the final add's
       copies of the high-half and sign flags from the working flags.
   * - *e* + 3 to *e* + 18
     - sum and carry, 16 accumulates. The first loads the partial product alone, as if sum and carry were zero,
       and loads the low carry with zero.
   * - *e* + 4 to *e* + 18
     - low product digits and the low carry
   * - *e* + 19
     - final add, condition code and status into the held result, from the final add's flag copies

A start loads only the staging registers, and the working registers and the multiples are loaded from them one edge
later. Release 1.0 loads the working registers at *e* and clears sum, carry and low carry at *e* + 2. Every other
load falls at the edge of release 1.0, and the clear is replaced by the selection of the first accumulate at
*e* + 3.

One phase counter decodes the front of a multiply, up to its last partial product at *e* + 17. The enable of the
working registers and the multiples is loaded at *e* from the start itself. The counter takes at *e* + 1 the value
that release 1.0's counter has there and counts on from it. It cannot restart at *e*, because the value that it
takes at *e* is decoded into the enable of the previous multiply's last partial product, which acts at *e* + 1. The
enable of the last partial product starts a chain of two enables for the tail: the last accumulate and the last
low-digit load at *e* + 18, then the final add at *e* + 19.

The next start can be sampled at *e'* = *e* + 16, and it meets the previous multiply in five places:

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 32

   * - Place
     - Multiply started at *e*
     - Multiply started at *e'* = *e* + 16
     - Rule
   * - operands
     - reads the working multiplicand, the picks and the multiples up to its last partial product at *e* + 17
     - takes its operands at *e'* = *e* + 16
     - The start loads the staging registers only. The working registers and the multiples load at
       *e'* + 1 = *e* + 17, the edge that samples the last partial product from the old values.
   * - digit shift
     - its last partial product shifts the digits and picks at *e* + 17
     - loads its first digits and picks at *e'* + 1 = *e* + 17
     - The load has priority, because the last shift is never used.
   * - clear
     - last accumulate and last low-digit load at *e* + 18
     - would clear sum, carry and low carry at *e'* + 2 = *e* + 18, as release 1.0 does
     - There is no clear. The first accumulate at *e'* + 3 loads the partial product alone, and the low carry
       loads zero at the same edge. The selection sits at the register input in place of the clear, so the
       single-cycle accumulate loop gains no logic level.
   * - flags
     - final add at *e* + 19 reads the high-half and sign flags
     - replaces the working flags at *e'* + 1 = *e* + 17
     - The final add reads its own copies, loaded with the last partial product at *e* + 17.
   * - control
     - tail at *e* + 18 and *e* + 19
     - front from *e'* + 1 = *e* + 17
     - The phase counter serves the front alone and restarts at *e'* + 1. The tail runs from its chain of enables.

Queue and blanked slots
~~~~~~~~~~~~~~~~~~~~~~~

``issue_ready`` comes from a flop, so the value seen at edge *k* was decided before the operation accepted at
*k* - 1 was decoded. A start of a unit is committed while it is planned or its operation is in the I, R1 or R2
stage, that is until the operation leaves R2, three edges after its slot (at *e* when it starts). A long operation
accepted at *t* is decoded in the cycle after *t*, and the sequencer then decides where it starts. It starts in its
own slot only if no start of its unit is committed, no earlier operation waits for that unit and the unit's start
count allows it (see Write-back slots). Otherwise it enters a two-entry queue (decoded fields and register numbers).
A committed start counts as a start even when its operation then completes early (see Early completions).
``issue_ready`` is high at edge *k* only if the queue, counting every long operation accepted up to edge *k* - 2
that has not yet started, has an entry free for each operation that can be accepted at edges *k* - 1 and *k*. It is
therefore high at every edge with the queue empty, at most at every other edge while one entry waits, and low while
both wait.

A queued operation starts in an issue slot that the sequencer blanks by holding ``issue_ready`` low at that edge,
decided one edge ahead. Its start is planned only while no other start of its unit is committed and the start count
allows it, so that its start is sampled at or after *e* + occupancy of the operation running in its unit. The counts
are loaded only at *e*, so with two operations of one unit in the queue it is the commitment that keeps the second
from being planned before the first has loaded them. The queued operation then reads its operands through R1 and R2
like any other operation. A long operation therefore reads its sources in its start slot, which can come many edges
after it was accepted. The core never writes a source register of an accepted operation before that operation
completes (see Visibility).

Write-back slots
~~~~~~~~~~~~~~~~

The write-back port and the completion port carry one result per edge. A long result is taken into the result
register at edge *b* + 5 of a blanked slot *b*, in which nothing was issued, written at *b* + 6 and its completion
sampled at *b* + 7. A unit releases its holding registers at the edge at which the result register takes the
result.

The sequencer plans a blanked slot during the cycle after an edge *x* for slot *x* + 2, because ``issue_ready`` for
that slot is loaded at *x* + 1. It keeps two counts for each unit, both loaded at *e*:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Count
     - Loaded with
     - Use
   * - start
     - the occupancy (16 or 64)
     - An operation accepted at *t'* can start in its own slot only with the count at 3 or less after *t'*, and a
       queued start can be planned after *x* only with the count at 5 or less after *x*. Either start is then
       sampled at *e* + occupancy or later. Both also need the unit free of a committed start.
   * - write-back
     - the latency (19 or 64)
     - The unit requests a write-back slot after the edge *x* at which the count is 6, that is *x* = *e* + 13 for
       the multiplier and *e* + 58 for the divider. A request granted after edge *x* is planned at *x* + 1 and
       takes slot *b* = *x* + 2. Granted at once, the result is held at *e* + latency = *b* + 4 and taken at
       *b* + 5.

The divider's two counts are equal, so one counter serves both. After each edge *x* the sequencer plans slot *x* + 2
in this order:

#. A write-back, when a unit requests one. When both units ask at one edge, the multiplier is granted first and the
   divider at the next edge.
#. Otherwise a queued start, unless one was planned after *x* - 1 for slot *x* + 1. It is given to the oldest queue
   entry whose unit is free of a committed start and has its start count at 5 or less, so when a queued MUL and a
   queued DIV could both start, the one accepted first is planned.

A queued operation therefore starts in the first slot, from the earliest one that its unit allows, that no
write-back has taken and that does not directly follow another queued start. A queued start planned at the edge
before a request takes the slot before, so the multiplier's request is never blocked. Two long results never share
a slot, and a blanked slot serves either a queued start or a write-back, never both, because a queued operation can
still complete through its slot (see Early completions) and would then meet the long result at *b* + 6.

A single count for the multiplier, loaded with 16, would not do. It would place the request at *e* + 10 and the slot
at *e* + 12, and the result register would take the held result at *e* + 17, two edges before the final add at
*e* + 19 loads it.

Two multiplies in flight
~~~~~~~~~~~~~~~~~~~~~~~~

A multiply started at *e* + 16 to *e* + 19 finds the one before still in the sequencer's books, until that one's
result is taken at *e* + 20. The books then hold two multiplies, the earlier one, whose write-back slot is on its
way through the pipeline, and the later one, which runs. The sequencer keeps the destination and tag of each. The
earlier multiply's are taken into R1 by its write-back slot at *e* + 16, and travel with the slot, and the later
multiply's are loaded at its start. For a multiply accepted at *t* and started in its own slot, and a second one
started as early as the multiplier allows:

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Edge
     - From *t*
     - Event
   * - *e*
     - *t* + 3
     - first start, both counts loaded
   * - *e* + 13
     - *t* + 16
     - write-back request
   * - *e* + 14
     - *t* + 17
     - request planned, ``issue_ready`` loaded low
   * - *e* + 15
     - *t* + 18
     - blanked slot *b*
   * - *e* + 16
     - *t* + 19
     - earliest second start *e'*, the first's destination and tag into R1
   * - *e* + 19
     - *t* + 22
     - first final add, held result
   * - *e* + 20
     - *t* + 23
     - held result into the result register (*b* + 5), holding registers released
   * - *e* + 21
     - *t* + 24
     - register-file write (*b* + 6)
   * - *e* + 22
     - *t* + 25
     - completion sampled (*b* + 7)
   * - *e* + 29
     - *t* + 32
     - earliest second write-back request (*e'* + 13)
   * - *e* + 35
     - *t* + 38
     - earliest second final add (*e'* + 19)

Every held multiplier result is therefore taken into the result register one edge after its own final add, and 15
edges or more before the next final add could replace it. The divider's holding registers are never at risk,
because it takes no start before it holds its result. The multiplier asks for a slot at most once in 16 edges, so a
divider request that meets it is granted at the next edge and waits at most one edge.

With the unit and the slot free, a MUL accepted at *t* therefore completes at *t* + 25, as in release 1.0. A DIV
completes at *t* + 70, or at *t* + 71 when a multiply's result took the write-back slot first. A multiply that waits
in the queue behind one that runs starts 16 edges after it when that slot is free (see Write-back slots), and
otherwise in the next free one, so back-to-back multiplies complete 16 edges apart, and back-to-back divides 64
edges apart. ``issue_ready`` keeps the rules above, with the blanked slots and the full queue of release 1.0.

Early completions
~~~~~~~~~~~~~~~~~

These operations complete through the single-cycle pipeline, exactly seven edges after their slot, write nothing
and never start a long unit or load its counts:

* any operation with a data exception (status 1),
* DIV or REM with a zero divisor, found in the operand stage (status 2),
* a reserved opcode (status 4).

A quotient that needs more than 31 digits is found by the divider and reported at its write-back with status 2.
The slot of an operation is the edge at which it is accepted, and for a long operation that waited in the queue it
is the blanked start slot.

For a MUL, MULH, DIV or REM among them the exception is found only in R2, so its start stays committed until it
leaves R2 at *s* + 3. An operation of its unit accepted at *s* + 1 or *s* + 2 therefore enters the queue and is
planned after *s* + 3 at the earliest, for slot *s* + 5, while one accepted from *s* + 3 on can start in its own
slot. The start count left by the unit's previous start has run out by then, since it had to allow this start. The
completion edges of such cases are given in *skink-PDU Interface*, section Transfers.

Registers
---------

Two 32-bit registers in the ``clk`` domain are reached through the register port. Their fields, access and reset
values are defined in *skink-PDU Interface*, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Address
     - Register
     - Fields
   * - 0x0
     - CONTROL
     - ``hold_issue`` (bit 0), a reserved bit that reads zero (bit 1)
   * - 0x1
     - STATUS
     - ``write_conflict`` (bit 0, sticky), ``idle`` (bit 1)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Clock
     - Period
     - Uncertainty
     - Domain
   * - ``clk``
     - 1.0667 ns
     - 32 ps setup, 8 ps hold
     - everything but the service side of the register port
   * - ``service_clk``
     - 5.0 ns
     - 32 ps setup, 8 ps hold
     - register port handshake, asynchronous to ``clk``

937.5 MHz is a quarter of the DDR5-7500 bus clock, which keeps memory crossings ratioed. Every crossing between the
two clocks goes through a two-stage synchronizer behind a wrapper, and its path has a maximum delay of 1.0 ns so
that the qualified address and data settle before the synchronized request can use them.

The macros' clock pins are driven from their own branch of the clock tree, which arrives ahead of the register
leaves by about 50 ps at the slow corner and about 25 ps at the fast corner (estimate). The early clock meets the
macros' hold time at the fast corner without delay cells, and the read paths gain the same margin. The write and
address paths into the macros lose it, which their budgets below allow for.

The tree is checked on the final layout with extracted parasitics against these targets, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Measure
     - Target
   * - spread of clock arrival among the port registers of one interface (``issue_*``, ``load_*``, ``store_*``,
       ``complete_*``, ``csr_*``)
     - at most 40 ps
   * - macro clock pins (``rclk``, ``wclk``) against the mean arrival at the ``clk`` registers
     - 25 to 75 ps earlier

Timing budgets
--------------

A ``clk`` stage has 1,066.7 - 32 = 1,034.7 ps for setup. Every figure that includes the macro rests on its
typical-only model, is derated by 10% and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Derivation
     - Budget
   * - macro read, R1 to R2, and store read to store register
     - 1,034.7 - 1.1 x 218 + 50 (early clock)
     - 845 ps for select, bypass, check, wires and setup (estimate)
   * - macro write, E3 to W and load register to L macros, and read address, I to R1
     - 1,034.7 - 1.1 x 50 - 50 (early clock)
     - 930 ps for clock-to-output, wires and drivers (estimate)
   * - macro hold at the fast corner
     - 1.1 x 50 + 8 - 25 (early clock)
     - launch clock-to-output and wire at least 38 ps (estimate)
   * - multiply accumulate loop
     - one cycle
     - 1,034.7 ps, about 940 ps used at RVT
   * - divide digit selection loop
     - two cycles
     - 2,069.4 ps
   * - adder E2 to E3 sign select
     - slack kept for the late sign change
     - at least 150 ps of slack

The port budgets follow from the period less the external delay and the uncertainty. For inputs the budget covers
the wire and buffer to the first register and its setup. For outputs it covers the clock insertion delay, the
register's clock-to-output and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - External delay
     - Internal budget
     - First or last register
   * - ``issue_*`` inputs, ``issue_ready``
     - 480 ps
     - 554.7 ps
     - issue register and ready flop, west edge
   * - ``load_*``
     - 535 ps
     - 499.7 ps
     - load register, north edge of the gap
   * - ``store_*``
     - 535 ps
     - 499.7 ps
     - store register, column S under the north pins
   * - ``complete_*``
     - 430 ps
     - 604.7 ps
     - completion register, east strip
   * - ``csr_*``, each way
     - 2.0 ns
     - 2,968 ps
     - service-side registers, south edge

At most 35% of the cells may be SLVT.

Resets
------

``rst_n`` (core) and ``service_rst_n`` (register port) are active low and asynchronous at the port. Each passes a
two-flop synchronizer behind a wrapper into its own domain, giving ``rst`` in the ``clk`` domain and
``service_rst`` in the ``service_clk`` domain, and ``service_rst_n`` also gives ``service_rst_clk`` in the ``clk``
domain. ASAP7 scan flops have no asynchronous reset, so every control register has a synchronous reset and pure
data registers have none.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Cleared
     - Ports during and right after
   * - core, ``rst``
     - issue register, queue, sequencer, long units, pipeline valids, store and completion valids, CONTROL,
       STATUS, the flop that enables issue and loads
     - ``issue_ready`` low and loads ignored, in-flight operations dropped without completion. The first edge at
       which ``issue_ready`` is high again takes both an operation and a load. Register port accesses wait.
   * - service, ``service_rst`` and ``service_rst_clk``
     - service side of the register port, and the ``clk``-side request synchronizer and acknowledge
     - ``csr_ack`` low and ``csr_req`` ignored. The other links and both registers are untouched.

A core reset never touches the handshake flops, because clearing the acknowledge in the middle of a handshake
would repeat the access and hand its acknowledge to the next request. It only holds off the access and clears
the registers. The service side stays in reset for at least three ``service_clk`` cycles after ``service_rst_n``
rises, counted by a stretch counter, so that the ``clk`` side is idle before a new request can arrive. The
read holding register on the ``clk`` side has no reset and loads only at an access, which a core reset holds off, so
read data that the service side is about to capture never changes under a core reset. The service side's address,
write flag and write data load only while no request is registered, so they stay still from the edge that
registers the request until one ``service_clk`` cycle after it falls, whatever the pins do during a service reset.
The synchronized request falls within three ``clk`` cycles, well inside that cycle. The edge
by edge behaviour of every port is given in *skink-PDU Interface*, section Resets at the ports.

Scan
----

Every register is a scan flop, stitched by the flow into eight chains that each stay within one clock domain.
Chains 0 to 6 are on ``clk`` and chain 7, which holds only the service-side flops, is on ``service_clk``. In shift
mode both clock ports carry the 100 MHz (10 ns) tester clock and ``scan_enable`` is held high. In functional mode
``scan_enable`` is held low. In the RTL ``scan_out`` is tied low and ``scan_in`` and ``scan_enable`` are unread.
The macros are not on the chains.

Floorplan
---------

Sizes
~~~~~

The core holds standard cells (taps and spares included, fill and decap excluded) and macros at 51% of its area
less the keep-out. The first estimate is built up as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Derivation
     - Area (um\ :sup:`2`)
   * - logic cells
     - 47,300 cells x 0.13 um\ :sup:`2`
     - 6,149
   * - scan, clock tree and repair
     - 20% of logic
     - 1,230
   * - spare cells
     - 35 clusters x 5.16 um\ :sup:`2`
     - 181
   * - tap cells
     - 468 rows x about 10 x 0.029 um\ :sup:`2`
     - 136
   * - standard cells
     -
     - 7,696
   * - macros
     - 16 x 8.36 um x 33.6 um = 16 x 280.9 um\ :sup:`2`
     - 4,494
   * - placed total
     -
     - 12,190
   * - core less keep-out at 51%
     - 12,190 / 0.51
     - 23,902
   * - core
     - plus the 15 x 15 um keep-out
     - 24,127

The die is a 3:2 rectangle with a 2.16 um margin between die and core on every side, and its height is a multiple
of 2.16 um, so that both core edges lie on the row grid (0.27 um) and on the M4 tracks (0.048 um) and the macros'
pins meet the tracks at either edge. One step of height moves the utilization by about 1.7 points, so
``flow/floorplan.py`` takes the step that comes nearest 51%.

At the RTL freeze of release 1.0 the die was fixed from measured area. Synthesis gives 6,704.8 um\ :sup:`2` of
cells without macros. From synthesis to global route the cell area grew by a factor of 1.14 (scan flops, taps,
spares, the clock tree, hold buffers and repair, run r04), which plans 7,643 um\ :sup:`2` of standard cells and
12,138 um\ :sup:`2` with the macros. The nearest die is 194.4 x 129.6 um, with a core of 190.08 x 125.28 um whose
area less the keep-out is 23,588 um\ :sup:`2`, a planned utilization of 51.5%. Utilization is measured on the final
layout. All coordinates below are die coordinates in um.

Size at RTL freeze
~~~~~~~~~~~~~~~~~~

The RTL of release 1.0 was frozen at commit a7be895. The freeze is lifted for release 1.1's multiplier change
alone, because the requirements hold the multiplier for 16 cycles and release 1.0 holds it for 19 (run r15).

The frozen RTL synthesizes to 52,209 logic cells with ``MUL_DIGITS`` = 2 (run r07), which is 57,996 cells with
buffers, ties and macros, and about 9% over the first estimate of 47,300. The sign-off limits allow up to 96,000
cells, twice the planned size, as a ceiling. Nothing was added or removed to move the count. The table splits the
synthesized netlist by unit with ``make unit-cells`` (``scripts/unit_map.py --counts`` on the synthesized database),
which gives each gate the unit of the nearest register that it feeds, so logic that feeds two units counts with the
nearer. Buffers, ties and macros are not counted.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - First estimate
     - Synthesized
     - Difference
   * - issue and sequencer
     - 3,000
     - 1,147
     - -1,853
   * - register file (live-value table)
     - 3,500
     - 1,326
     - -2,174
   * - operand stage
     - 2,800
     - 4,867
     - +2,067
   * - adder
     - 5,000
     - 3,550
     - -1,450
   * - shift-and-round
     - 4,000
     - 2,242
     - -1,758
   * - multiplier
     - 14,000
     - 17,354
     - +3,354
   * - divider
     - 13,000
     - 20,320
     - +7,320
   * - completion and write-back
     - 1,000
     - 1,284
     - +284
   * - register port
     - 1,000
     - 119
     - -881
   * - total
     - 47,300
     - 52,209
     - +4,909

The divider and the multiplier explain the excess. The divider forms its divisor multiples afresh in every digit
position of the remainder update, without carry propagation, and its final correction carries both the remainder
and the restored remainder and sums each of the 32 digits. The multiplier's three precomputed multiples (3, 7 and 9
times a) each take a full 31-digit decimal adder, as does its final carry-propagate add. The register file's read select lies in the operand stage's count,
because its gates feed the operand registers, so the two are best read together (6,193 against 6,300). The control
units came in under their estimates. In release 1.0, ``MUL_DIGITS`` = 1 would have saved about 1,600 cells but
spaced back-to-back multiplies 34 cycles apart, beyond the bound of 32, so it stays at 2 (run r01).

Size of release 1.1
~~~~~~~~~~~~~~~~~~~

The 16-edge multiplier adds registers to the multiplier and the sequencer, and little logic. The staging registers
are read only during the cycle after the start, so they load at every edge and have no load enable.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Derivation
     - Area (um\ :sup:`2`)
   * - staging registers
     - 251 scan flops (two of 31 digits, the high-half flag and two sign flags) x 0.3645 um\ :sup:`2`
     - 91.5
   * - final-add flag copies, tail enables, start count
     - about 10 scan flops and their gates
     - about 5
   * - staging load enables
     - none, or one AO22 of 0.131 um\ :sup:`2` per staging bit
     - 0 to 33
   * - total
     - 1.3% to 1.7% of release 1.0's 7,429.7 um\ :sup:`2` of cells (run r15)
     - 97 to 130
   * - utilization
     - total / 23,588 um\ :sup:`2` of core less keep-out, from release 1.0's 51.25%
     - +0.4 to +0.55 point

Release 1.1 therefore keeps release 1.0's outline of 194.4 x 129.6 um at about 51.7% to 51.8%, within the layout
check's 50% to 52%. The upper bound leaves 47 to 80 um\ :sup:`2` for growth beyond this estimate in placement, the
clock tree and repair.

As built, the synthesized netlist (after scan replacement) has 58,934 cells and 7,140.5 um\ :sup:`2` of standard
cells, against release 1.0's 57,996 cells and 7,027.9 um\ :sup:`2`, which is 112.6 um\ :sup:`2` (1.6%) more. Of the
262 new flops, 155 are shared with the adder's E1 operand registers, which load the same operand bits at every
edge, so synthesis merges them, and the netlist has 106 flops more than release 1.0. The hard multiples read the
staging multiplicand, so they no longer share the doubling and the five-times of a with the partial-product select,
which reads the working multiplicand. That duplicate logic takes up most of what the shared flops save.

A first build with a load enable on every staging register kept them apart from the adder's. It synthesized to
255 um\ :sup:`2` more than release 1.0 and reached 52.28% of the core less the keep-out after the clock tree, beyond
the layout check's 52%, where the netlist without enables reached 51.78% (run r18).

Keep-out
~~~~~~~~

The keep-out holds the core's thermal and process monitor. It is 15 x 15 um, centred at 40% of the die width and
55% of its height, that is at (77.76, 71.28), and covers x 70.26 to 85.26 and y 63.78 to 78.78. It holds no cell and
no shape on M1 to M4, supply rails included.

Macros
~~~~~~

The macros stand upright (8.36 um wide, 33.6 um tall) in two rows flush with the core edges. The load bank L lies
along the north edge (y 93.84 to 127.44), next to the load and store pins, and the result bank R along the south
edge (y 2.16 to 35.76). The macros have their pins on their west side, so each read port forms one column of a
north pair and a south pair in which the two macros face each other across a 10 um channel. The west macro of a
pair (half H) is mirrored as MY and the east macro (half L) is placed R0. The pairs stand 4.6 um apart, columns S
and C lie west of the keep-out and A and B east of it, each 10 um or more from it.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Column
     - H macros, MY, x
     - L macros, R0, x
     - Instances
   * - S
     - 2.16 to 10.52
     - 20.52 to 28.88
     - ``s_l_h``, ``s_l_l`` north, ``s_r_h``, ``s_r_l`` south
   * - C
     - 33.48 to 41.84
     - 51.84 to 60.20
     - ``c_l_h``, ``c_l_l``, ``c_r_h``, ``c_r_l``
   * - A
     - 95.36 to 103.72
     - 113.72 to 122.08
     - ``a_l_h``, ``a_l_l``, ``a_r_h``, ``a_r_l``
   * - B
     - 126.68 to 135.04
     - 145.04 to 153.40
     - ``b_l_h``, ``b_l_l``, ``b_r_h``, ``b_r_l``

The result bus runs from the east strip along the south row to the eight R macros and back to the three bypass
muxes, with a full cycle from the result register to the macros. The load bus runs along the north row to the
eight L macros.

Regions
~~~~~~~

Each column's live-value select and operand register sit in the middle band (y 35.76 to 93.84) between its two
pairs. The regions are bounded by the core edges and the macro columns, and their x ranges and areas are those of
the layout as built (run r15). The area of a band that holds macros is that of its middle band, and the gap's excludes the
keep-out. The cell areas are the estimates from the first unit cell counts, so the densities are estimates, and the
placed density map decides the final split.

.. list-table::
   :header-rows: 1
   :widths: 17 15 13 37 18

   * - Region
     - x
     - Area (um\ :sup:`2`)
     - Contents
     - Cells (um\ :sup:`2`)
   * - west band
     - 2.16 to 60.20
     - 3,371
     - issue register, decode, queue and sequencer along the west edge, S and C read select, store register, C
       operand register and bypass
     - 841 (25%)
   * - gap
     - 60.20 to 95.36
     - 4,180
     - keep-out, multiplier around it, load register and load write stage at the north edge, register port at the
       south edge
     - 2,460 (59%)
   * - A and B band
     - 95.36 to 153.40
     - 3,371
     - A and B read select, operand registers and bypass, divider digit selection and quotient
     - 1,590 (47%)
   * - east strip
     - 153.40 to 192.24
     - 4,865
     - divider remainder path, adder, shifter, result mux and register, completion register
     - 2,488 (51%)

Pins
~~~~

Pins on the north and south edges are on M5 and those on the east and west edges on M4, at a 0.048 um track pitch,
so every edge has far more tracks than pins. Each interface is held to its edge, and the south pins to x 60.16 to
192.24, from about 10 um west of the keep-out to the core's east edge. The pin placer chooses the places within
those limits, and the table gives the spans of run r15, which are the same on its placed and final databases.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Ports and placement
   * - west
     - 53
     - ``issue_*`` at y 19.30 to 103.13, where all but the six ``issue_shift`` pins lie above y 86.5, level with the
       issue register. ``rst_n`` is at y 88.72 and ``clk`` at y 125.68, near the north-west corner.
   * - north
     - 271
     - ``load_*`` at x 62.98 to 145.37, over the gap and columns A and B. ``store_*`` at x 12.38 to 46.78 over
       columns S and C, and seven of them at x 98.40 to 123.19 over column A.
   * - east
     - 148
     - ``complete_*`` at y 2.78 to 94.97
   * - south
     - 90
     - ``csr_*`` at x 60.19 to 125.40, ``service_clk`` at x 110.32, ``service_rst_n`` at x 123.76 and ``scan_*`` at
       x 60.29 to 158.62, over the gap and the A and B band. Only ``scan_in[6]`` reaches the east strip.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails along the rows, M5 straps over the macros (whose supply pins are M4 bars) and M6
straps. Below M5 it is cut at the keep-out. The static drop must stay within 2% of 0.63 V, that is 12.6 mV, on each
rail, with 2 mW (3.2 mA) per macro. The strap pitches are set from this limit and the power of the workload run.
Signals route on M2 to M7.

Spare cells
~~~~~~~~~~~

Every cell must be within 30 um (Manhattan) of a spare cluster. On a square grid of pitch *p* the farthest point
from a cluster is *p* away, so the clusters stand on a 28 um grid, leaving 2 um for the cluster's own size. Seven
columns (x 12.39 to 180.39) and five rows (y 8.26 to 120.26) cover the core with 35 clusters. A cluster that falls on
a macro or the keep-out moves to the nearest free rows, and the spare-coverage script checks the rule on the final
layout.

One set of a scan flop and eight gates (NAND2, NOR2, AOI22, OAI22, three inverters and a buffer) takes
0.86 um\ :sup:`2`. The spares must make up at least 2% of the cell area (154 um\ :sup:`2` of 7,696). Five sets per
cluster would give 151 um\ :sup:`2`, so every cluster holds six sets (5.16 um\ :sup:`2`), 181 um\ :sup:`2` or 2.3% in
all. Spare inputs are tied, their outputs float, and their flops are left free for the clock tree. One cluster is
placed within 10 um of the adder's E3 sign select.

``flow/spares.tcl`` adds a cluster beside the sign select and one for each cell that is still farther than the reach
from every cluster. Release 1.0's layout (run r15, ``make check-layout``) holds 38 clusters with 259.3 um\ :sup:`2`
of spare cells, 3.41% of the standard-cell area, and its farthest cell is 27.4 um from a cluster.

Placement as built
~~~~~~~~~~~~~~~~~~

The figure shows the final layout of release 1.1's revision A from run r19 with every standard cell coloured by
its unit, and the table gives the figures that ``scripts/unit_map.py`` printed for it (``make unit-map``). Registers
are assigned by the module path that the flat netlist keeps in their names (``u_issue``, ``u_operand``,
``u_rf.u_live_table``, ``u_adder``, ``u_shifter``, ``u_mul``, ``u_div``, ``u_complete``, ``u_csr``). The core reset
synchronizer counts with the issue logic and the service reset synchronizers with the register port. A synthesized
gate, which has no module path, takes the unit of the nearest register that it feeds, and a gate that feeds no
register (an inverter ahead of an output port, for example) takes the unit of the register that drives it. Every
logic cell of r19 found a unit in this way, and the script fails when more than 1% find none or when a class has no
placed cell. Clock tree, repair, hold and port buffers and tie cells are drawn in grey, and taps, fill and decap are
left out. The vertical lines mark the x ranges of the region table. Revision B was not drawn, because its cells
stand where those of revision A do. Release 1.0's map (run r15) is in this section at commit 7e3066b.

.. figure:: pdu_units.png
   :width: 100%

   Final placement of release 1.1, revision A, by unit (run r19, ``make unit-map``)

Shares are of the unit's cell area, counted by cell centre, and the x range holds the middle 90% of that area.

.. list-table::
   :header-rows: 1
   :widths: 22 8 9 12 13 9 9 9 9

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
     - Centroid x, y (um)
     - x, 5% to 95% (um)
     - West band
     - Gap
     - A and B band
     - East strip
   * - issue and sequencer
     - 1,185
     - 197.3
     - 25.3, 73.1
     - 5.4 to 46.9
     - 100%
     - 0%
     - 0%
     - 0%
   * - operand reads and bypass
     - 4,832
     - 686.9
     - 84.1, 79.0
     - 14.6 to 134.8
     - 26%
     - 29%
     - 45%
     - 0%
   * - live-value table
     - 1,333
     - 161.4
     - 38.2, 82.6
     - 26.0 to 49.8
     - 100%
     - 0%
     - 0%
     - 0%
   * - adder
     - 3,117
     - 442.2
     - 112.6, 56.0
     - 37.8 to 161.6
     - 12%
     - 13%
     - 62%
     - 13%
   * - shift-and-round
     - 2,188
     - 281.3
     - 62.5, 60.6
     - 45.8 to 81.5
     - 45%
     - 55%
     - 0%
     - 0%
   * - multiplier
     - 18,270
     - 2,303.9
     - 105.7, 39.9
     - 32.6 to 179.6
     - 18%
     - 29%
     - 31%
     - 22%
   * - divider
     - 20,370
     - 2,382.6
     - 122.8, 90.6
     - 57.2 to 180.0
     - 6%
     - 28%
     - 34%
     - 33%
   * - completion
     - 1,238
     - 202.8
     - 94.1, 58.3
     - 39.2 to 153.6
     - 19%
     - 36%
     - 40%
     - 5%
   * - register port
     - 115
     - 19.2
     - 56.1, 35.1
     - 40.7 to 64.3
     - 39%
     - 61%
     - 0%
     - 0%
   * - spares
     - 2,280
     - 259.3
     - 98.3, 64.5
     - 15.0 to 178.7
     - 26%
     - 22%
     - 33%
     - 19%
   * - tree and repair
     - 7,605
     - 666.9
     - 94.5, 71.5
     - 15.7 to 166.4
     - 24%
     - 25%
     - 41%
     - 10%


Global placement is timing-driven at a target density of 0.62, and the flow gives no unit a region or fence. Only
the macros, the keep-out, the pin sides and the spare clusters are fixed, and every unit settled where its
connections pulled it. Release 1.1 changed the netlist, and the placer found another arrangement than release
1.0's: the divider and the multiplier, the two largest units, swapped from the west and east halves to the north
and south bands. The register positions quoted below were printed with the script's ``--span`` option.

* The issue and sequencer logic lies along the west edge as planned, in the west band's middle (``u_issue.port_src``
  at x 3.2 to 18.4 um, y 75.7 to 81.9 um), beside its pins (``issue_*`` at y 38.5 to 83.9 um) and the live-value
  table (x 25.5 to 47.5 um), which it addresses.
* Of the operand reads and bypass, the store register stays in column S (x 9.2 to 31.7 um), and the load registers
  sit at the north edge over the gap and the A and B band (x 62.1 to 139.9 um, y 95.2 to 123.0 um) under the load
  pins. The three operand registers lie together east of the keep-out (x 62.9 to 129.3 um, y 62.5 to 79.0 um),
  between the divider to the north and the adder, shifter and multiplier to the south, which they all feed.
* The divider fills the north band from the gap to the east strip, with its remainder and divisor at x 51 to 180 um,
  y 83 to 110 um, between the north macros. Its output register (``u_div.out_result``, x 124.8 to 150.4 um) stands
  east of the operand registers.
* The multiplier fills the south band, with its accumulator (``u_mul.sum``, ``u_mul.carry``) at x 44 to 106 um,
  y 17 to 37 um between the south macros. Its staging registers stand beside its working registers:
  ``u_mul.staged_multiplicand`` (merged with the adder's E1 operand registers) at y 48.7 to 61.4 um, north of the
  working multiplicand and the hard multiples (y 34.2 to 47.4 um), and ``u_mul.staged_multiplier`` in the box of
  ``u_mul.multiplier`` (x 101 to 137 um, y 54 to 79 um).
* The adder and the shift-and-round network form a band across the middle south of the keep-out (``u_adder`` at
  x 39.1 to 160.6 um, y 50.4 to 62.2 um, ``u_shifter`` at x 45.0 to 84.7 um), between the operand registers and the
  multiplier.
* The result and completion registers stretch along the same band (x 22.8 to 146.5 um, y 51.7 to 75.5 um), from the
  store bypass in column S towards the east pins (``complete_*`` at y 28.7 to 79.0 um on the east edge).
* The register port sits in the gap over its pins (``csr_*`` at x 60.3 to 68.4 um on the south edge).
* The spare clusters stand on their grid in all four regions.
* The macros stand where the macro table puts them, and the region boundaries lie on their columns' edges.
* The keep-out holds no cell (``make check-layout``), and the divider's and the operand registers' cells surround it.

Late changes designed in
------------------------

The next stepping brings two changes, each a metal-only respin of at most 30 gates. Both revisions are signed off
with the same limits, the respin is proved equivalent to the patched RTL, and the two layouts differ only in metal
and via layers. This revision provides for both.

Preferred sign of a zero sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the next revision an ADD or SUB whose result is zero without overflow takes the plus sign C, whatever the sign
of a. Every other rule stays. The change gates the sign-of-a input of the E3 sign select with the inverted E2 zero
flag. Because the flag marks an exact zero, a truncated overflow keeps its sign. The paths from both registered
inputs of that gate through the sign select to the result register keep at least 150 ps of setup slack in this
revision, to leave room for two inverting spare gates and their detour, and a spare cluster lies within 10 um of
the sign select.

Divide to millicode
~~~~~~~~~~~~~~~~~~~

In the next revision bit 1 of CONTROL sends DIV and REM to millicode. Such an operation completes through the
single-cycle pipeline with status 5 (millicode assist), writes nothing, gives condition code 0 and never starts the
divider. Like a divide with a zero divisor, it holds the divider's commitment until it leaves R2 (see Early
completions). A data exception still takes priority. This revision provides the reserved bit, which reads zero, the
divide early-completion path and status code 5. The new bit's flop is a spare scan flop joined to the nearest clock
leaf and scan chain. The RTL also registers ``csr_wdata[1]`` through the port and access registers, but nothing
reads those two flops, so the floorplan's dead-logic removal takes them out of the layout. Revision B rebuilds them
from two more spare flops on ``service_clk`` leaves, and decodes the CONTROL write from the access registers, since
the write strobe of this revision is merged into the logic of bit 0.

Verification
------------

The reference model computes the result, condition code, status and write flag of every operation from this
specification, for either revision. Its generated vectors cover the edge cases of every opcode and random operands,
one file for each revision, and each revision's testbench checks the unit against its own file. The workload run of
the testbench reports these figures:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Measured over
     - Bound
   * - ``alu_ops_per_kcycle``
     - ADD, SUB, SRP and CMP accepted per 1,000 cycles of a back-to-back phase with no long operation in flight
     - 1,000
   * - ``add_latency_cycles``
     - largest count from issue edge to completion edge of any ADD or SUB
     - at most 7
   * - ``mul_cycles``
     - spacing of the completions of back-to-back multiplies
     - 16 (release 1.0 gives 19, within the sign-off limits' 32)
   * - ``div_cycles``
     - spacing of the completions of back-to-back divides
     - at most 66

The long-operation run measures each unit's latency and occupancy before it uses them. It places its cases from the
measured occupancy, so that one testbench serves a multiplier held for 19 edges (release 1.0) or 16 (release 1.1),
and it checks the completion edge of every long operation against the start and completion rules of *skink-PDU
Interface*, section Transfers, as do the overlap and random runs. Assertions bound to the multiplier and the
sequencer, which gate-level netlists lack, run in a second bench under the coverage and mutant checks: every held
multiplier result is taken into the result register after its own final add and before the next one, and a divider
write-back request waits at most one edge.
