r18: release 1.1 RTL, synthesized and placed against r15
=========================================================

r18 built the release 1.1 RTL through synthesis, placement and the clock tree in the working build, in three
versions, and judged each against release 1.0's layout of r15 at the slow corner before any routing. The flow ran
with 8 threads. The timing figures at placement come from ``make mul-paths`` (``scripts/mul_paths.tcl``), which
reads the placed database with the SS libraries and ``flow/pdu_func.sdc``, estimates wires from placement with ideal
clocks, and gives the worst setup slack between the multiplier's register groups. The same script read r15's
``3_place.odb``.

The locked bench passed each version unchanged (``signoff run --only design,bench``, 15 of 15 items, with
``bench_mul_cycles`` 16). ``make check`` passed for both revisions on the first two versions and is repeated on the
third by the release run.

First version: the accumulate loop gained a gate
------------------------------------------------

The first RTL (cb6f2be) wrote the first accumulate as a priority select ahead of the accumulate enable, in place of
release 1.0's clear. Placed, the worst path of the accumulate loop had 12 logic cells where r15's had 11, because
the selection added an AOI21 after the OA211 that had carried the clear and the enable in release 1.0::

    r15     u_mul.carry[16] -> XNOR2 MAJ MAJ MAJ AO221 XNOR2 INV OA211 AO21 XOR2 OA211 -> u_mul.sum[25]   314.2 ps
    cb6f2be u_mul.carry[22] -> XNOR2 MAJ MAJ MAJ AO221 XNOR2 INV OA21 AO21 XNOR2 OA211 AOI21 -> u_mul.sum[37]   294.2 ps

The selects became one-hot flops (``first_sum`` and ``accumulate``), and sum and carry take an and-or of
``next_sum``, the partial product and their own value. Yosys then maps sum and carry to plain flops, and the loop's
worst path has 11 logic cells again, ending in one AO21. The low digits share the ``accumulate`` enable, so
``load_sum`` and ``load_low`` became one flop.

Second version: the outline was searched again
----------------------------------------------

``flow/floorplan.py`` chose the die height from the synthesized area at every run. With the larger netlist it chose
197.64 x 131.76 um instead of the frozen 194.4 x 129.6 um::

    # synthesized cells 6940.8 um2, planned 7912.5 um2, macros 4494.3 um2
    export DIE_AREA = 0 0 197.64 131.76

That outline would fail the locked goal on ``die_area_um2``. The script now builds the die on the height fixed at
RTL freeze, and its output equals r15's ``floorplan.mk`` but for ``PDU_GROWTH_SHARE`` (0.0412 for 0.0398), which
only the place check reads. The placement in the larger outline was discarded.

Third version: staging registers without a load enable
------------------------------------------------------

In the frozen outline, the one-hot version (staging registers with a load enable on the start) placed at 51.21% of
the core less the keep-out and reached 52.28% after the clock tree, against r15's 50.20% and 51.19%. Release 1.0
gained 0.06 point from the clock tree to the final layout, so the layout check's 52% would fail. Its synthesized
cells had 255.2 um\ :sup:`2` more than r15's, where the specification estimated 97 to 130.

The specification allows the staging registers without an enable, since only the load one edge after a start reads
them. Without it, synthesis merges 155 of them with the adder's E1 operand registers (``u_adder.augend_e``, and 31
bits of ``u_adder.addend_e``), which load the same operand bits at every edge. The other part of the excess is
logic. The hard multiples now read the staging multiplicand and the partial-product select reads the working one,
so the doubling and five-times of a are no longer shared between them. In r15 they had one input, and synthesis
built them once.

.. list-table:: Synthesized netlists after scan replacement (``1_synth.odb``)
   :header-rows: 1

   * - Version
     - Cells
     - Flops
     - Cell area (um\ :sup:`2`)
     - Against r15
   * - r15, release 1.0
     - 57,996
     - 4,474
     - 7,027.9
     -
   * - one-hot selects, staging with enable
     - 59,882
     - 4,736
     - 7,283.1
     - +255.2
   * - staging without enable (f387d24)
     - 58,934
     - 4,580
     - 7,140.5
     - +112.6

The logic cells by unit (``make unit-cells``) are 53,041 against 52,209. The multiplier's grew from 17,354 to
18,474 and the adder's fell from 3,550 to 3,125, because the merged E1 registers now carry the multiplier's names.

.. list-table:: Placed (``3_place.odb``) and after the clock tree (``4_cts.odb``), frozen outline, at SS
   :header-rows: 1

   * - Figure
     - r15
     - with enable
     - without enable
   * - utilization at placement
     - 50.20%
     - 51.21%
     - 50.74%
   * - utilization after the clock tree
     - 51.19%
     - 52.28%
     - 51.78%
   * - worst setup slack at placement (ps, ideal clocks)
     - +43.2
     - +93.8
     - +88.5
   * - accumulate loop, sum and carry to sum and carry (ps)
     - +314.2
     - +350.9
     - +329.1
   * - logic cells on that path
     - 11
     - 11
     - 11
   * - partial product to sum and carry (ps)
     - +399.2
     - +437.5
     - +373.6
   * - hard multiples, multiplicand (r15) or staging (1.1) to the multiple registers (ps)
     - +124.2
     - +104.1
     - +114.0
   * - staging flags to working flags, working flags to the final add's copies (ps)
     - none
     - +833.9, +846.2
     - +828.5, +869.2
   * - enables to working registers (ps)
     - +383.6
     - +290.3
     - +351.1
   * - sequencer counts among themselves (ps)
     - +663.1
     - +673.8
     - +664.7
   * - hold buffers of the clock-tree stage
     - 1,208
     - not read
     - 1,274
   * - setup slack after the clock-tree stage's repair (ps)
     - +40.5
     - not read
     - +41.7

No new path is near the limit. The shortest of the multiplier's groups is still the hard multiples at about 110 ps,
as in r15. The version without an enable was committed (f387d24) and went to the release run.

Not checked here
----------------

Nothing was routed in r18. The staging registers toggle at every edge that loads an operand, and so does the hard
multiples' logic behind them, which costs power that r18 did not measure. The release run measures it on the
workload.
