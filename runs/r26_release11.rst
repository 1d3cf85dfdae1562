r26: the release run of release 1.1
===================================

r26 ran ``make release`` with 8 threads, an empty ``HOME`` and an empty ``build/`` (a link to a folder outside the
checkout), from a clean clone of commit 6e26859. Its synthesis, floorplan, placement, clock tree, global route and
detailed route repeated r23's (the same cell counts and the same router violations after each pass), and its first
pass through the repair stage on the routed database failed (below). The clone was then brought to commit 17f5a13,
which changes that stage's script alone, and ``make release`` ran again in it: make redid the repair stage and every
step after it, and kept the earlier stages, whose inputs' content 17f5a13 does not change. Its results are those
of a run of 17f5a13 from an empty ``build/``, as far as the stages repeat exactly at a fixed thread count, which
every earlier release run had shown.

The flow
--------

Synthesis gave 58,450 cells, 52,599 of them logic. The clock-tree stage added 1,403 hold buffers, and global route
65 slew buffers in 31 nets, 94 setup buffers and 143 hold buffers, without overflow. The detailed router's
violations after each pass were 27,953, 5,535, 4,468, 213, 53, 10, 7, 7 and 0, in 44 minutes.

The repair stage (``flow/eco_repair.tcl``) found on its extraction of the routed layout no pin over the slew
limit, two over the capacitance limit and a worst setup slack of -6.53 ps at SS, as r23's sign-off had. It inserted
2 buffers in the 2 nets over the capacitance limit and swapped 5 cells to SLVT (two AND4x1, two AO21x1 and a
NAND2x1 on the divider's remainder path), for +13.7 ps on its estimate.

In the first pass (commit 6e26859) the stage's route reached 0 violations, and the stage then stopped: 21 nets had
no wires. All 21 were kept nets on the 5 swapped cells. The router takes the wires off a net on a cell whose master
has changed and routes it again from its guides only, and the stage had cleared the guides of every kept net. In
the second pass (commit 17f5a13) those nets are routed again with the changed ones: 25 nets were new or had
changed pins or masters, 712 were routed again (691 of them of at most 16 pins near the new buffers) and 60,523
kept their wires. The router's violations after each pass were 3,938, 340, 170, 14, 2, 2 and 0, in 13 minutes. The
stage's check on a new extraction found no pin over either limit, a worst setup slack of +10.69 ps and a worst hold
slack of +7.47 ps over both corners.

Sign-off of revision A
----------------------

``signoff run signoff/pdu.toml --release`` gave **SIGNOFF PASS pdu: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults**, with the record within 2% of ``runs/signoff.csv`` as it stood (r19's figures). The own
checks on the final layout passed: the scan shift and four-state simulations, the layout check, the clock arrival
check and the bound assertions.

::

    utilization 51.74% (12204.9 um2 of cells and macros in 23588.2 um2 of core less the keep-out), 50.0% to 52.0% required
    SLVT 9422 of 62412 cells (15.1%, at most 35%), tap, fill and decap cells not counted
    spares: 38 clusters, 259.3 um2 or 3.36% of the standard-cell area (at least 2%), farthest cell hold11752 at 27.2 um from cluster 32 (at most 30 um), 0 spare cells in use
    slow clk register mean 385.2 ps over 4782 registers
    slow complete: arrival min 372.4 max 397.9 mean 389.2 ps, skew 25.5 ps
    slow csr: arrival min 59.1 max 59.8 mean 59.4 ps, skew 0.8 ps

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, revision A
     - r26
     - r23
     - r15 (release 1.0)
   * - Setup at SS, TT, FF
     - +10.7, +285.8, +364.8 ps
     - -6.53 ps at SS, failed
     - +22.0, +304, +366 ps
   * - Hold at FF
     - +9.9 ps
     - +10.0 ps
     - +9.7 ps
   * - Worst slew at SS
     - 0.305 ns
     - within the limit
     - 0.293 ns
   * - Worst capacitance at SS
     - 17.5 fF
     - 2 pins over, failed
     - within the limit
   * - Synthesized cells
     - 58,450 (52,599 logic)
     - 58,450 (52,599 logic)
     - 57,996 (52,209 logic)
   * - Utilization
     - 51.74%
     - 51.74%
     - 51.25%
   * - Wire length
     - 543,109 um
     - not read
     - not read
   * - Power (estimate)
     - 45.2 mW
     - 45.2 mW
     - 43.0 mW
   * - IR drop (estimate)
     - 0.50% (3.5 mV)
     - 0.50%
     - 0.68%
   * - Macro clock lead at SS
     - 56.6 to 71.7 ps
     - not read
     - 40.3 to 61.9 ps
   * - Port register skew at SS
     - 0.8 to 25.5 ps
     - not read
     - 1.4 to 22.7 ps

Revision B
----------

Revision B's change on this layout did not finish. The first try, with the route retried in the same session,
stopped on DRT-1231 at ``spare_15_0_flop/SI``, stalled at 26 violations and left nets without wires. With commit
6511dd1, which makes the change again from revision A's database after such a stop, the first attempt stopped on
FLW-0722 with the tie net ``spare_15_0_low`` reopened, and the run ended during the second attempt, whose result was
not read. r27 repeated both attempts on the same layout and found why the second could not succeed: the repair
stage had cleared the guides of every net it kept, so revision A's final database held guides on 712 nets only,
and the router had nothing to route the reopened net or the changed clock leaf from (``r27_release11.rst``).
