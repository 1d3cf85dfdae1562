skink-PDU Design Review
=======================

The architecture plan was reviewed against the requirements alone, before any design work, by reviewers who had
no part in it. Each looked for one kind of failure (ordinary operation, limits and errors and mode changes, and
budgets) and reported only faults that could be shown by a concrete case. The plan was fixed for each fault, and
the fixes are part of *skink-PDU Specification*. The last row was found later, while the specification was written
from the fixed plan.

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
       revision, and sign-off of the next one.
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
     - The specification states the corrected rule, under which a STORE sends results written at *t* + 1 or
       earlier (single-cycle operations issued up to *t* - 5). No store bypass is added, because the core issues
       a STORE only when its register is visible by that rule.
     - ``test=directed``: STORE at distances 4 and 5 from the operation that writes its register

The review also recomputed, and found sound, the 7-cycle add count and the port budgets at the slow corner, the
macro read and write paths with the derate for the typical-only model, the multiply accumulate loop (about 940 of
1,035 ps at RVT), the two-cycle divide loop, the quotient range of the double-length divide, hold with the early
macro clock (whose offset shrinks to about half at the fast corner), the IR drop from the M6 pins with 2 mW per
macro, the pin counts per edge and the cell total.

The platform's simulation model of the macro is single-port and ORs writes into the word, so the wrapper is
simulated with the project's own two-port model.
