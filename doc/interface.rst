skink-PDU Interface
===================

The unit talks to the core through four links on ``clk`` (issue, load return, store data and completion) and
to the service processor through a register port on ``service_clk``. Every input is captured in a register before
any logic uses it, and every output leaves a register. Transfers on the issue link need ``issue_valid`` and
``issue_ready`` both high at a rising edge of ``clk``. The other three links have a valid signal only, and a
transfer takes place at every edge at which it is sampled high.

Edges are counted in rising edges of ``clk``. Edge *t* of an operation is the edge at which it is accepted on the
issue link, and a signal is said to be high at an edge when it is sampled high there. The pipeline, the visibility
rule and the operation results are defined in *skink-PDU Specification*. This document gives what is seen at the
ports.

Ports
-----

The budget is the external delay that the constraints apply to the port, relative to the rising edge of its
clock. Every input is driven by a BUFx2 and every output drives 10 fF.

Issue link
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 9 52

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``issue_valid``
     - 1
     - in
     - west
     - ``clk``
     - 480 ps
     - an operation is offered
   * - ``issue_ready``
     - 1
     - out
     - west
     - ``clk``
     - 480 ps
     - the unit takes the offered operation at this edge (from a flop, and low while the core side is in reset)
   * - ``issue_opcode``
     - 4
     - in
     - west
     - ``clk``
     - 480 ps
     - operation code
   * - ``issue_src_a``
     - 7
     - in
     - west
     - ``clk``
     - 480 ps
     - register of operand a, and the register that STORE sends
   * - ``issue_src_b``
     - 7
     - in
     - west
     - ``clk``
     - 480 ps
     - register of operand b
   * - ``issue_src_c``
     - 7
     - in
     - west
     - ``clk``
     - 480 ps
     - register of operand c (DIV and REM only)
   * - ``issue_use_c``
     - 1
     - in
     - west
     - ``clk``
     - 480 ps
     - DIV and REM take operand c as the high digits of the dividend
   * - ``issue_dest``
     - 7
     - in
     - west
     - ``clk``
     - 480 ps
     - register that the result is written to
   * - ``issue_tag``
     - 6
     - in
     - west
     - ``clk``
     - 480 ps
     - returned with the completion or the store data
   * - ``issue_shift``
     - 6
     - in
     - west
     - ``clk``
     - 480 ps
     - SRP digit count, two's complement (-32 to 31), positive to the left
   * - ``issue_round``
     - 4
     - in
     - west
     - ``clk``
     - 480 ps
     - SRP rounding digit, used as given (0 to 15)

Load return
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 9 52

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``load_valid``
     - 1
     - in
     - north
     - ``clk``
     - 535 ps
     - a load return is offered and is taken unless the core side of the unit is in reset
   * - ``load_dest``
     - 7
     - in
     - north
     - ``clk``
     - 535 ps
     - register that the load writes
   * - ``load_data``
     - 128
     - in
     - north
     - ``clk``
     - 535 ps
     - any value, written without a check

Store data
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 9 52

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``store_valid``
     - 1
     - out
     - north
     - ``clk``
     - 535 ps
     - high for one cycle for each STORE, sampled at edge *t* + 4
   * - ``store_tag``
     - 6
     - out
     - north
     - ``clk``
     - 535 ps
     - ``issue_tag`` of the STORE
   * - ``store_data``
     - 128
     - out
     - north
     - ``clk``
     - 535 ps
     - register a as read for the STORE, unchanged

Completion
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 6 9 52

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``complete_valid``
     - 1
     - out
     - east
     - ``clk``
     - 430 ps
     - high for one cycle for each operation other than STORE
   * - ``complete_tag``
     - 6
     - out
     - east
     - ``clk``
     - 430 ps
     - ``issue_tag`` of the operation
   * - ``complete_write``
     - 1
     - out
     - east
     - ``clk``
     - 430 ps
     - the result was written to ``complete_dest``
   * - ``complete_dest``
     - 7
     - out
     - east
     - ``clk``
     - 430 ps
     - ``issue_dest`` of the operation, also when nothing is written
   * - ``complete_cc``
     - 2
     - out
     - east
     - ``clk``
     - 430 ps
     - condition code
   * - ``complete_status``
     - 3
     - out
     - east
     - ``clk``
     - 430 ps
     - completion status
   * - ``complete_data``
     - 128
     - out
     - east
     - ``clk``
     - 430 ps
     - the value written, undefined when ``complete_write`` is low

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 10 7 50

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``csr_req``
     - 1
     - in
     - south
     - ``service_clk``
     - 2.0 ns
     - request, held until ``csr_ack`` rises
   * - ``csr_write``
     - 1
     - in
     - south
     - ``service_clk``
     - 2.0 ns
     - the access is a write
   * - ``csr_addr``
     - 4
     - in
     - south
     - ``service_clk``
     - 2.0 ns
     - register address
   * - ``csr_wdata``
     - 32
     - in
     - south
     - ``service_clk``
     - 2.0 ns
     - write data
   * - ``csr_ack``
     - 1
     - out
     - south
     - ``service_clk``
     - 2.0 ns
     - acknowledge
   * - ``csr_rdata``
     - 32
     - out
     - south
     - ``service_clk``
     - 2.0 ns
     - read data, valid while ``csr_ack`` is high after a read

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 5 6 10 7 50

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     -
     - core clock, 1.0667 ns
   * - ``rst_n``
     - 1
     - in
     - west
     - none
     - none
     - core reset, active low, asynchronous
   * - ``service_clk``
     - 1
     - in
     - south
     -
     -
     - register port clock, 5.0 ns, asynchronous to ``clk``
   * - ``service_rst_n``
     - 1
     - in
     - south
     - none
     - none
     - register port reset, active low, asynchronous
   * - ``scan_enable``
     - 1
     - in
     - south
     - both
     - 40% of period
     - shift when high, held low in functional mode
   * - ``scan_in``
     - 8
     - in
     - south
     - both
     - 40% of period
     - chain inputs, chain 7 on ``service_clk`` and the others on ``clk``
   * - ``scan_out``
     - 8
     - out
     - south
     - both
     - 40% of period
     - chain outputs, low in functional mode

In shift mode both clock ports carry the 10 ns tester clock, so the scan budgets are 4.0 ns there. In functional
mode ``scan_enable`` and the chain ports keep 40% of their own clock's period. ``rst_n`` and
``service_rst_n`` each enter a two-flop synchronizer and have no budget.

Transfers
---------

An ADD, SUB, SRP or CMP accepted at edge *t* completes at edge *t* + 7, meaning that ``complete_valid`` is sampled
high with its tag at that edge. A STORE accepted at *t* gives ``store_valid`` at *t* + 4 and never completes.

A MUL, MULH, DIV or REM has a start slot *s*. It is the edge *t* at which the operation is accepted when it starts
at once, or the blanked slot at which it leaves the queue. An operation that runs completes at the write-back edge
that the sequencer gives it, counted from *s*, and its write-back slot is the blanked slot seven edges before its
completion.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - Completion
   * - MUL, MULH (``MUL_DIGITS`` = 2)
     - *s* + 25
   * - MUL, MULH (``MUL_DIGITS`` = 1)
     - *s* + 40
   * - DIV, REM
     - *s* + 70, or *s* + 71 when a multiply's result took the write-back slot first

The multiplier's occupancy is 16 edges (31 at ``MUL_DIGITS`` = 1) and the divider's 64. A long operation accepted at *t* starts at once when
all of these hold:

* no earlier operation of its unit waits in the queue,
* no earlier operation of its unit has its slot at *t* - 2 or *t* - 1, even one that then completes early,
* *t* is at least *s'* + occupancy, where *s'* is the start slot of the last operation that started its unit.

Otherwise it waits in the queue and leaves it in the first slot, from its earliest slot on, that is not a write-back
slot and does not directly follow another queued operation's start slot. Its earliest slot is *t* + 3, unless the
operation of its unit just before it gives a later one, which is that operation's slot plus the occupancy if it
started the unit, or its slot plus 5 if it completed early. When a queued multiply and a queued divide would take
the same slot, the one accepted first takes it. Operations of one unit start in the order in which they were
accepted, so back-to-back multiplies complete 16 edges apart and back-to-back divides 64 edges apart.

An operation that completes early (a data exception, a reserved opcode, a DIV or REM with a zero divisor) writes
nothing and completes seven edges after its slot. Its slot is the edge *t* at which it is accepted, except for a
long operation that waited in the queue, whose slot is its blanked start slot. The operations that complete at
*t* + 7 therefore complete in the order in which they were accepted, one per edge, and an early completion from the
queue falls at an edge at which nothing else completes.

These cases count edges from the first acceptance. An invalid operand a gives a data exception.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Accepted at
     - Start slots
     - Completions
     - Completions, release 1.0
   * - MUL 0, MUL 1, MUL 2
     - 0, 16, 32
     - 25, 41, 57
     - 25, 44, 63
   * - MUL 0, MUL with invalid a 1, MUL 2
     - 0, 16, 21
     - 25, 23 (status 1), 46
     - 25, 26 (status 1), 49
   * - MUL with invalid a 0, MUL 1
     - 0, 5
     - 7 (status 1), 30
     - as release 1.1
   * - MUL with invalid a 0, MUL 3
     - 0, 3
     - 7 (status 1), 28
     - as release 1.1
   * - MUL 0, MUL 15 (slot 18 is the first one's write-back)
     - 0, 19
     - 25, 44
     - as release 1.1
   * - DIV 0, DIV 1, MUL 48, MUL 50
     - 0, 64, 48, 67
     - 70, 134, 73, 92
     - as release 1.1
   * - DIV 0, MUL 48, MUL 50, DIV 53
     - 0, 48, 64, 67
     - 70, 73, 89, 137
     - 70, 73, 92, 134

Release 1.0 has a multiplier occupancy of 19 edges, and its timing at the ports is otherwise that of release 1.1.

A long operation's completion falls at an edge at which no single-cycle operation completes, because its write-back
uses an issue slot in which nothing was accepted. Each accepted operation other than STORE completes exactly once.

A store and a completion can be sampled at one edge. The two links are independent.

Registers
---------

The register port reaches two 32-bit registers in the ``clk`` domain. Every other address reads zero and ignores
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Address
     - Register
     - Use
   * - 0x0
     - CONTROL
     - issue control
   * - 0x1
     - STATUS
     - sticky error and idle indication

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 8 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``hold_issue``
     - read, write
     - 0
     - ``issue_ready`` is low while set. Accepted operations, loads and write-backs go on.
   * - 1
     - reserved
     - read
     - 0
     - reads 0 and ignores writes (``divide_millicode`` in revision B)
   * - 31:2
     -
     - read
     - 0
     - read 0, writes ignored

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 8 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``write_conflict``
     - read, write 1 to clear
     - 0
     - set when a result and a load return wrote one register at one edge, and kept until cleared. The bit is set
       at the edge of the two writes, and a read done at that edge returns it as it was before.
   * - 1
     - ``idle``
     - read
     - 1
     - no accepted operation in the pipeline, in the store register or in the queue, and no long unit running
       or holding a result. Loads are not counted. A read done at edge *A* returns the state after edge *A* - 1,
       so an operation accepted at *t* reads as busy for accesses from *t* + 1 to the edge at which its
       completion or ``store_valid`` is sampled.
   * - 31:2
     -
     - read
     - 0
     - read 0, writes ignored

A write of 0 to ``write_conflict`` has no effect. If a conflict is recorded at the edge at which a write of 1
clears the bit, the bit stays set. A core reset clears CONTROL and ``write_conflict``, and a service reset leaves
both registers as they are.

Completion codes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - ``complete_status``
     - Name
     - Meaning
   * - 0
     - none
     - normal completion
   * - 1
     - data exception
     - invalid digit or sign in an operand that the operation reads, nothing written
   * - 2
     - divide exception
     - zero divisor, or a quotient longer than 31 digits, nothing written
   * - 3
     - overflow
     - result written truncated to 31 digits
   * - 4
     - operation exception
     - reserved opcode, nothing written
   * - 5
     - millicode assist
     - never given by this revision (revision B: a divide sent to millicode, nothing written)
   * - 6, 7
     - unused
     - never given

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - ``complete_cc``
     - Arithmetic and SRP
     - CMP
   * - 0
     - written digits all zero
     - a equal to b
   * - 1
     - result negative
     - a lower than b
   * - 2
     - result positive
     - a higher than b
   * - 3
     - overflow
     - not given

An operation that completes with status 1, 2 or 4 gives condition code 0 and ``complete_write`` low.

Register port handshake
-----------------------

The port is a four-phase handshake on ``service_clk``. The master drives ``csr_write``, ``csr_addr`` and
``csr_wdata`` and then raises ``csr_req``, and it holds all four until it sees ``csr_ack`` high. For a read it takes
``csr_rdata`` while ``csr_ack`` is high. It then drops ``csr_req`` and waits for ``csr_ack`` to fall before it raises
the next request.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Phase
     - ``csr_req``
     - ``csr_ack``
     - Meaning
   * - 1
     - high
     - low
     - request raised, access not yet done
   * - 2
     - high
     - high
     - access done, read data valid
   * - 3
     - low
     - high
     - request withdrawn, acknowledge not yet dropped
   * - 4
     - low
     - low
     - idle

The service side registers every input on each ``service_clk`` edge. A second register takes the request from
there, and holding registers take the write flag, address and data only while that second register is low, so that
they keep the values sampled with the request until the request has fallen. The request crosses into ``clk``
through a two-stage synchronizer, and the address and data are used only while the synchronized request is high.
The access is done at the first ``clk`` edge at which the synchronized request is high, the acknowledge is low and
the core side is not in reset. A write updates the register at that edge, and a read loads a holding register. The
acknowledge rises at the same edge and crosses back through a two-stage synchronizer. ``csr_ack`` and ``csr_rdata``
are loaded together at the next ``service_clk`` edge. Outside a reset, ``csr_ack`` rises four or five
``service_clk`` edges after the edge that first registers ``csr_req`` high, and falls four or five edges after the
edge that first registers it low. A whole access takes about twelve ``service_clk`` cycles.

A write of CONTROL takes effect on ``issue_ready`` two edges of ``clk`` after the access, which is always before
``csr_ack`` rises.

Resets at the ports
-------------------

Each reset may be applied alone, in any phase of traffic on either side, and the two may overlap in any order.
``rst_n`` must stay low for at least four ``clk`` cycles and ``service_rst_n`` for at least four ``service_clk``
cycles. Both clocks run during a reset. Outside a service reset, ``service_clk`` may stop at any time. The register
port resumes when it restarts, and the ``clk`` links do not depend on it.

Core reset
~~~~~~~~~~

Let *r* be the first ``clk`` edge at which the synchronizer captures ``rst_n`` low (the first or second edge after
it falls) and *s* the first edge at which it captures ``rst_n`` high again. The core side is in reset from edge
*r* + 2 to edge *s* + 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour
   * - ``issue_ready``
     - low from edge *r* + 2 to edge *s* + 2, and high again at *s* + 3. Operations accepted at edges up to
       *r* + 1 are either completed normally or dropped.
   * - ``load_valid``
     - ignored from edge *r* + 2 to edge *s* + 2, and taken again from edge *s* + 3
   * - ``complete_valid``, ``store_valid``
     - may be high, with correct contents, for operations accepted before the reset up to edge *r* + 1.
       Low from edge *r* + 3 until operations accepted after the reset complete.
   * - register port
     - accesses are held off while the core side is in reset (see below)

After a core reset every register reads undefined until a load or an operation writes it, the queue and the long
units are empty, CONTROL reads 0 and STATUS reads 0x2. The first operation and the first load may both be offered
at the first edge at which ``issue_ready`` is high (*s* + 3, the fourth or fifth edge after ``rst_n`` rises), and
both are taken. A test must wait for ``issue_ready`` and must not count edges.

Service reset
~~~~~~~~~~~~~

A service reset returns the service side and the ``clk``-side handshake flops to idle. It never touches the issue,
load, store or completion links, and CONTROL and STATUS keep their values. ``csr_req`` is ignored while the
service side is in reset, and ``csr_ack`` is low from the fifth ``service_clk`` edge after ``service_rst_n`` falls
at the latest. The service side stays in reset for at least three ``service_clk`` cycles after ``service_rst_n``
rises, so that the ``clk`` side is idle before a new request can reach it. ``csr_rdata`` is undefined until the
next read is acknowledged.

Requests that meet
------------------

Every outcome below follows from the visibility rule and the pipeline of *skink-PDU Specification*. The core
avoids the cases marked as outside its guarantees, but the unit still behaves as stated, so a test may check them.

Loads and operands
~~~~~~~~~~~~~~~~~~

A load accepted at edge *t* - *d* and an operation accepted at edge *t* that reads the loaded register:

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Distance *d*
     - Operand read
     - Path
   * - 2 or more
     - the loaded value
     - register file
   * - 1
     - the loaded value
     - register file, written at edge *t*, one edge before the read
   * - 0
     - the loaded value
     - load write stage bypass
   * - -1 or less
     - the previous value (outside the core's guarantees)
     -

A second load accepted at *t* + 1 to another register does not disturb the first load's bypass at *d* = 0.

Operation results and operands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single-cycle operation accepted at *t* - *d* and an operation accepted at *t* that reads its destination:

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Distance *d*
     - Operand read
     - Path
   * - 6 or more
     - the result
     - register file
   * - 5
     - the result
     - completion register bypass
   * - 4
     - the result
     - result register bypass
   * - 1 to 3
     - the previous value (outside the core's guarantees)
     -

A long result written back in slot *b* (completion sampled at *b* + 7) behaves like a single-cycle result of an
operation accepted at *b*, so it reaches operations accepted from *b* + 4 onward. The core relies on it only from
the edge at which it samples the completion.

STORE after a load
~~~~~~~~~~~~~~~~~~

A load accepted at *t* - *d* and a STORE accepted at *t* of the loaded register. The store read captures its
address at *t* + 2 and has no bypass.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Distance *d*
     - ``store_data``
   * - 0 or more
     - the loaded value
   * - -1
     - the previous value, because the load is written at *t* + 2, the edge of the store read (outside the core's
       guarantees)
   * - -2 or less
     - the previous value

STORE after an operation
~~~~~~~~~~~~~~~~~~~~~~~~

A single-cycle operation accepted at *t* - *d* and a STORE accepted at *t* of its destination:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Distance *d*
     - ``store_data``
   * - 5 or more
     - the result, from the register file
   * - 4
     - the result, from the completion register through the store bypass, because the result is written at
       *t* + 2, the edge of the store read
   * - 3 or less
     - the previous value (outside the core's guarantees)

A long result written back in slot *b* is sent by a STORE accepted from *b* + 4 onward, as for an operand. If a
load accepted at *t* + 1 writes the STORE's register at the same edge as a result, the STORE sends the result,
although the register keeps the load (outside the core's guarantees).

Result and load on one register at one edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a result (single-cycle or long) and a load return are written to one register at one edge, the load is kept.
Later reads and stores return the loaded value, ``STATUS.write_conflict`` is set, and the operation still
completes with ``complete_write`` high and its own result on ``complete_data``. A result written one edge after a
load to the same register replaces it, and a load written one edge after a result replaces the result. The core
never has two writes of one register outstanding, so the conflict is outside its guarantees.

Long results at write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back port takes one result per edge. A multiply's result never waits for a divide's. When a multiply's
and a divide's results are ready at one edge, the multiply is written back first and the divide at the next slot,
which is the later DIV completion of Transfers. A test must see each tag exactly once and must still see every ADD
and SUB complete exactly 7 edges after acceptance.

A queued operation that completes early does so seven edges after its start slot, which is never a write-back
slot. Its completion and a long result written back near the same edge therefore appear at different edges, and
both tags complete exactly once.

Sources of a queued operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A queued MUL, MULH, DIV or REM reads its sources in its start slot, not at its acceptance. A load or an operation
that writes one of its sources before it completes is outside the core's guarantees, and the operation then uses
whichever value its start slot sees by the visibility rule.

Full queue
~~~~~~~~~~

The queue holds two accepted long operations that wait for their unit. ``issue_ready`` is high at an edge only if
the queue has room for a long operation at that edge and at the edge before it, because it is decided before the
operation accepted at the previous edge is decoded. An entry is free from the edge after the start slot of its
operation. With no operation waiting it stays high, with one waiting it is
high at most at every other edge, and with two waiting it is low. No accepted operation is lost or reordered
within its unit. A long operation waits in the queue until its unit can take it (see Transfers), and single-cycle
operations accepted after it complete before it.

Blanked slots
~~~~~~~~~~~~~

``issue_ready`` is also low for one edge in each slot that the sequencer blanks, once for each queued operation's
start and once for each long result's write-back (never one slot for both). ``hold_issue`` and a full queue keep it
low as well. Loads are taken at every one of these edges.

Register port across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone holds off accesses but never drops or repeats a handshake:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Phase at reset
     - Outcome
   * - 1
     - The access is acknowledged once. If the ``clk`` side had done it before the reset took effect, a write is
       cleared by the reset and a read returns the value before the reset. Otherwise the access waits for the end
       of the reset, a write is kept and a read returns the value after the reset. A test must accept either
       outcome and can read the register back to learn which one occurred.
   * - 2, 3
     - The handshake finishes normally. A read returns the value read at its access, because the holding register
       has no reset, and a write done in it is cleared by the reset.
   * - 4
     - No effect. A request raised during the reset waits for its end.

A service reset alone ends the handshake on both sides:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Phase at reset
     - Outcome
   * - 1
     - No acknowledge is given for the request, except that one that the ``clk`` side had already raised can still
       rise before the fifth ``service_clk`` edge after ``service_rst_n`` falls. A write is done in whole or not at
       all, depending on whether the ``clk`` side had seen the request.
   * - 2, 3
     - ``csr_ack`` drops. A write done in the handshake is kept.
   * - 4
     - No effect.

In every phase, a request that is still high when the service side leaves reset is done after the reset and
acknowledged once. If it had already been done, a write stores the same value again, except that a second
clearing of ``write_conflict`` also clears a conflict recorded in between.

A request raised in the first ``service_clk`` cycle after either reset ends is held until both sides are out of
reset, is done once and is acknowledged once. After a core reset a write done this way is kept. With both resets
applied together, the handshake returns to idle and CONTROL and STATUS are cleared.

Revision B
----------

Revision B is the metal-only respin of this revision. Its ports and timing are the same, and it differs in exactly
two ways.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Revision B
   * - Zero sum
     - An ADD or SUB whose exact result is zero takes the plus sign C, whatever the sign of a. A result that
       overflows to zero digits keeps the sign of the exact sum.
   * - CONTROL bit 1
     - ``divide_millicode``, read and write, reset 0, cleared by a core reset like bit 0.
   * - DIV and REM while bit 1 is set
     - Completion with status 5 (millicode assist), condition code 0 and ``complete_write`` low. Nothing is
       written and the divider does not start. A data exception still gives status 1, and a zero divisor gives
       status 5.

A divide that will go to millicode waits in the queue by the rules of this revision (see Transfers) and then
completes seven edges after its blanked start slot. Like a divide with a zero divisor, it makes a divide accepted
one or two edges after it wait. Millicode divides offered at every edge from edge 0 on therefore complete every five
edges (7, 12, 17, 22 and so on) rather than every cycle. A service reset leaves bit 1 as it is.

CONTROL bit 1 and divides in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start slot *s* of a DIV or REM is defined in Transfers. The divide reads bit 1 once, in its operand stage, and
edge *s* + 3 acts on it, so it sees every CONTROL write done at an edge up to and including *s* + 2. A divide that
has started the divider runs to its normal completion whatever later writes do. Its completion edge gives its start
slot, which is seven edges before it for status 5 or a zero divisor, and as in Transfers for a divide that ran.

The port does not show the edge at which a write is done, so the rule is stated from the request. Let *Q* be the
``service_clk`` edge at which ``csr_req`` is first sampled high, and *W* the first ``clk`` edge after *Q* + 1. The
service side registers the request a second time at *Q* + 1. The request synchronizer's first stage captures it at
*W*, or at *W* + 1 when it goes metastable at *W*, and the write is done two edges later, at *W* + 2 or *W* + 3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Start slot *s*
     - Bit 1 as read by the divide
   * - before *W*
     - the value before the write
   * - *W*
     - either value
   * - after *W*
     - the written value

Whichever value a divide reads, its whole outcome follows from that value. It completes either with status 5,
condition code 0 and nothing written, or exactly as in this revision (result, divide exception or zero divisor). A
data exception gives status 1 in both cases. A test must accept either outcome for a start slot at *W* and must
check the one that occurs in full.

The cases that a core meets are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Divide
     - Bit 1 as read
   * - accepted before *W*, starting at once, including one that is still running in the divider when the write
       is done
     - the value before the write
   * - accepted before *W* and waiting in the queue behind a running or just accepted divide until after *W*
     - the written value, read at its start slot
   * - accepted at *W*, starting at once
     - either value
   * - accepted after *W* and before ``csr_ack`` rises
     - the written value
   * - accepted after ``csr_ack`` rises
     - the written value

The numbers follow from the handshake. *W* falls 5.0 to 6.07 ns after *Q*, one ``service_clk`` cycle plus at most
one ``clk`` cycle. The written value is read by every divide that starts at the second ``clk`` edge after *Q* + 1
or later, at most 7.13 ns after *Q* (6.7 ``clk`` cycles, 1.43 ``service_clk`` cycles). The write is done at most
four ``clk`` edges after *Q* + 1, before *Q* + 2. The acknowledge rises at the same edge and crosses back through a
two-stage synchronizer, so ``csr_ack`` rises at *Q* + 4 or *Q* + 5, as for every access. In the worst case, with
``csr_ack`` at *Q* + 4 and *W* one ``clk`` cycle after *Q* + 1, the last start slot with a choice comes 13.9 ns
(13 ``clk`` cycles, 2.8 ``service_clk`` cycles) before ``csr_ack`` rises. The latency from ``csr_ack`` to the first
divide that reads the written value is therefore zero, because every divide that starts after ``csr_ack`` rises
reads it, and so does every divide accepted after it.

*Q* and *W* are taken at the clock pins with ideal clocks, as in simulation. In release 1.1's layout the ``clk``
tree reaches its registers about 0.33 ns later than the ``service_clk`` tree at SS (385.2 ps, the mean over the
``clk`` registers, against 60.2 ps at the register port's registers of revision B, run r27, ``make clock-arrival``;
*skink-PDU Integration Notes*, Clocks), so a ``clk`` edge up to 0.35 ns before *Q* + 1 can also act as *W*. A core must therefore not rely on the outcome of a divide that
starts within 0.35 ns before or one ``clk`` cycle after *Q* + 1. In release 1.0's layout the lag was about 0.25 ns
and the window began 0.3 ns before *Q* + 1 (run r15).

A core reset clears bit 1 together with bit 0. A request whose edge *W* falls while the core side is in reset is held
off and done at the first edge at which the core side is out of reset, one edge before ``issue_ready`` first rises,
so every divide accepted after the reset reads the written value. A request registered at *Q* + 1 after the core
side has left reset follows the rule above. A request raised in the first ``service_clk`` cycle after ``rst_n``
rises is of that kind. Its edge *W* comes more than 5.0 ns after ``rst_n`` rises, and ``issue_ready`` first rises at
the fourth or fifth edge after it, so the divide accepted there reads bit 1 as 0 unless that edge is *W*.

A service reset leaves the bit as it is, so the first divide after it reads the value written before the reset. A
request raised during a service reset or in the first ``service_clk`` cycle after it is held while the service side
stays in reset, so its edge *Q* + 1 is not seen at the pins. A divide that starts between the release of
``service_rst_n`` and the rise of ``csr_ack`` may then read either value, and one that starts after ``csr_ack`` rises
reads the written value.
