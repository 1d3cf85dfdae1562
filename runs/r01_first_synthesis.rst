r01: first synthesis at full size
=================================

The whole RTL, with every unit and all 16 macros, was synthesized by the flow (``make synth``, ASAP7 LVT first, then
RVT and SLVT, ``-noabc`` with an empty adder map) from the working copy just before commit b38eb83, with
``MUL_DIGITS`` = 2.

Result
------

The synthesized netlist held 59,983 cells and 11,234 um\ :sup:`2` (macros included). The next synthesis, of the
committed RTL (r02), gave 58,148 cells: 52,357 logic cells, 5,775 buffers and ties and 16 macros, with 4,464 flops.

.. code-block:: text

   === pdu ===
       59983 1.12E+04 cells
      Chip area for module '\pdu': 11233.635940

Choice of MUL_DIGITS
--------------------

The specification plans about 48,000 cells and allows ``MUL_DIGITS`` of 1 or 2, whichever comes nearest. The
multiplier's own synthesis (quick estimate, SS LVT, no wires) gave:

.. list-table::
   :header-rows: 1

   * - ``MUL_DIGITS``
     - Multiplier cells
     - Latency (edges)
     - Multiply spacing
   * - 2
     - 14,367
     - 19
     - 19
   * - 1
     - 12,770
     - 34
     - 34 or more

Setting 1 would take about 1,600 cells off the total, still about 7,000 cells above the plan, and its spacing of 34
cycles breaks the bound of 32 on back-to-back multiplies. ``MUL_DIGITS`` therefore stays at 2. The design is about
9% over its planned size in logic cells (52,357 against 48,000). Nothing was added or removed to move the count.
The units over their plan estimates are the multiplier (14,400 against 14,000) and the divider (14,000 against
13,000), and the control units together came in under theirs.
