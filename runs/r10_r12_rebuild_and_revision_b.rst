r10 to r13: clean rebuild at sign-off, and revision B
=====================================================

r10 ran ``make signoff`` in one piece from a clean checkout of commit ef43051 on a new machine, with 8 threads and
an empty ``build/``. r11 and r12 made revision B from r10's final database with the spare-cell ECO (commits e9370fe
and e1efa73), in the working build into which r10's flow folder had been copied, and each ran revision B's whole
sign-off.

Clean rebuild
-------------

r10 took 87 minutes, against 162 for r08 on the earlier machine, with CI running beside it for the first 22. It
repeated r09 to the last figure: setup +22.0 ps at ``u_div.out_result[83]``, hold +9.7 ps, 7,429.7 um\ :sup:`2` of
cells, 42.985 mW, and the record check passed against ``runs/signoff.csv``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  scan-shift-sim
    PASS  four-state-sim
    PASS  check-layout
    PASS  clock-arrival

Revision B
----------

``eco/revb.patch`` changes the sign select, CONTROL, the status code and the divide start in the RTL, and gives the
bench the new rules and a twelfth run (``millicode``). The patched bench passed every run on the patched RTL and
failed all twelve on revision A's RTL, the millicode run and the zero-sign checks among them.

The ECO script was first run on a placed database of CI's build, with signoff's equivalence and frozen checks on the
result, before any routed database existed. That found three faults of the script:

- The flops for ``csr_wdata[1]`` were missing. Synthesis keeps them, but the floorplan's ``eliminate_dead_logic``
  removes both, since nothing reads them in revision A. The script now builds them from two more spare flops on
  ``service_clk`` leaves, which brings the divide change to 27 gates and 3 flops.
- The zero-divisor flag reaches the start logic in both polarities, through an inverter that also feeds its own hold
  loop, and is the scan input of the next chain member. The first version took the inverter as a buffer, and
  equivalence failed on 462 divider registers::

      FAIL  equiv        5 of 6 items passed, 81 s
              fail registers: 462 of 4475 registers' next states differ from the synthesised netlist: u_div.dividend_low[0], ...

  The script now follows inverters with their polarity and leaves scan inputs alone, and the check passed.
- The spare gates were first renamed, which the frozen check's placement item reports as removed cells. Only the
  three flops are renamed now, after their registers, and ``[frozen]`` excepts ``spare_*_flop``.

On r10's database the script of e9370fe connected 28 spare gates and 3 spare flops and routed 70 nets again, in 6
minutes with no router violation. Its sign-off, r11, failed one item::

    FAIL  electrical   12 of 13 items passed, 184 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: csr_wdata[1]

The flow gives every input with a load a buffer, and ``csr_wdata[1]`` had none in revision A. A spare BUFx2 beside
the pin now drives the new port register. With it, r12 connected 29 gates and 3 flops and routed 72 nets again, in 6
minutes with no router violation. The flow's own report also needed the
constraints read again in the ECO session, because ORFS writes revision A's copy with its registers listed by name,
so the new flops had no crossing exception there (-184 ps of hold at ``u_csr.divide_millicode/D`` in the report
only; sign-off reads ``flow/pdu_func.sdc``).

r12 gave::

    PASS  frozen       7 of 7 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  rtl          7 of 7 items passed, 738 s
    PASS  mutants      2 of 2 items passed, 774 s
    SIGNOFF PASS pdu-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``--record``, which wrote its first rows of ``runs/signoff.csv``. The frozen check counted 3 cells added and 3
removed (the renamed flops, excepted), none resized or moved, and 72 nets routed again. The worst hold path is the new
one from ``csr_wdata[1]`` to its register, +8.5 ps at FF. The mutants that survive are those of revision A, numbered
16 and 101 in the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A (r10)
     - Revision B (r11)
   * - Setup at SS (ps)
     - +22.0
     - +21.8
   * - Hold at FF (ps)
     - +9.7
     - +8.5
   * - Worst slew at SS (ns)
     - 0.293
     - 0.293
   * - Static IR drop
     - 0.68%
     - 0.68%
   * - Power at TT (mW, estimate)
     - 42.985
     - 42.987
   * - Wire length (um)
     - 494,116
     - 494,535
   * - Timed endpoints
     - 21,028
     - 21,040
   * - Stock DRC markers in 52 windows
     - 20,743
     - 20,750
   * - Spare cell area
     - 3.41%
     - 3.37%, 29 gates and 3 flops in use
   * - Port register skew at SS (ps)
     - 1.4 to 22.7
     - 2.0 to 22.7
   * - Macro clock lead at SS (ps)
     - 40.3 to 61.9
     - 40.4 to 62.0

``make revb-paths`` reports the worst paths through the nets that the change made. The sign path keeps
743.5 ps of setup slack and 57.2 ps of hold slack (the specification reserved 150 ps of setup). Every path through a
new net keeps at least 290 ps of setup slack in the flow's report, and the tightest hold is 8.3 ps, at
``u_csr.data_port[1]/D`` from ``csr_wdata[1]``.

The own checks passed on revision B's layout. The scan shift simulation traced 4,475 flops on eight chains: chain 1
grew to 636 flops with CONTROL bit 1, and chain 7 to 26 with the two port flops. ``make compare-gds`` found no
difference below M1 in 18 base layers, 189 cells and 151,540 placements, and ``make compare-gds-bad`` showed it
failing on a copy with one NAND2 moved by a placement site.

``make revb-views`` wrote revision B's views from r12's layout. In its Liberty models ``complete_valid`` leaves
474 ps after the clock at SS and 275 ps at FF, as in revision A's.

r11 and r12 reused r10's layout, whose inputs are unchanged since ef43051, and revision B's own steps ran in the
working build. r13 then ran ``make signoff`` in one piece from a clean checkout of commit 65ccdfb, which holds r12's
ECO and recorded figures. It took 122 minutes with 8 threads, and gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  scan-shift-sim
    PASS  four-state-sim
    PASS  check-layout
    PASS  clock-arrival
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pdu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  revb-scan-shift-sim
    PASS  revb-four-state-sim
    PASS  revb-check-layout
    PASS  revb-clock-arrival
    PASS  revb-compare-gds

Revision B's figures came out equal to r12's (setup +21.8 ps, hold +8.5 ps, 7,429.7 um\ :sup:`2`, 494,535 um of
wire).
