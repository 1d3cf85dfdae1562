r06 and r07: recomputed outline, macro early branch, frozen RTL to GDS
=====================================================================

r06 placed the RTL with the store bypass on the outline recomputed from measured area, and was stopped in the clock
tree when the register port gained its input registers. r07 took the frozen RTL of commit a7be895 from synthesis to
GDS with the flow of commits bf67116 and fa51052, 8 threads, and then through the whole sign-off run. Its synthesis
ran before the crossing exceptions moved into ``flow/pdu_crossings.sdc``, which holds the same commands, so the
constraints that the run used are those of the committed files.

Outline
-------

r04 measured a growth of 1.14 in cell area from synthesis to global route, against the 1.20 that the first floorplan
allowed, and placed at 47% of the core less the keep-out. ``flow/floorplan.py`` now plans with the measured growth
and takes the die height whose utilization comes nearest 51%: 194.4 x 129.6 um, planned at 51.5%. At placement the
design stood at 50.2% (``check_floorplan.py``) with a worst setup slack of +65.7 ps at the slow corner (r06), so
the smaller die cost about 15 ps against r03's +80 ps.

Macro early branch
------------------

The tree builder balances the macros' own tree to the registers with a chain of three delay buffers at its root. The
post-tree hook removes them one at a time until the macro clock pins lead the register mean by at least 40 ps at the
slow corner::

    [INFO FLW-0714] macro clock offset -4.4 ps at the slow corner as built
    [INFO FLW-0715] delaybuf_0_clk removed, macro clock offset -25.4 ps
    [INFO FLW-0715] delaybuf_1_clk removed, macro clock offset -47.0 ps
    [INFO FLW-0716] slow macro clock offset -47.0 ps
    [INFO FLW-0716] fast macro clock offset -30.9 ps

The lead shrinks to about two thirds at the fast corner, as the plan expects. Hold repair after the tree then
inserted 1,208 buffers, against 1,741 in r04 with the macros balanced to the registers, and global route added 74
more, against 178.

Route and ECO
-------------

Detailed routing took 63 minutes and ended with no router violation. Extracted, the routed design missed setup by
20.9 ps on three endpoints of the divider's result register (TNS -53.7 ps), met hold by 11.4 ps at the fast corner,
and left seven pins on long select nets of the divider at up to 0.36 ns of slew against the library's 0.32 ns.

The route ECO stage (``flow/route_extract.tcl``, ``flow/route_eco.tcl``) repaired all of this on the extracted
parasitics: ten buffers on the seven slow nets, six changes of threshold voltage for setup, no hold change. Its
incremental route did not converge. The router stopped on a pin that had lost its access point, on the scan enable
net, which the repair had not touched::

    [ERROR DRT-1231] Pin u_div.quotient\[4\]$_SDFFE_PP0P_/SE does not have access point

The script then removed that net's wires (112 pins), gave its guides back and routed again, and the router stalled
at 649 to 666 markers from the 20th to the 47th pass, where the run was stopped. The database without the ECO is
therefore the result of r07, the ECO is a separate target (``make route-eco``) outside the flow, and the three
misses stand in ``signoff/pending``. On r05's database the same ECO had needed no retry. A remedy to try is to keep
the scan enable net's old wires and give the router only the pin's own branch, or to leave the flops next to
changed cells in place.

Sign-off
--------

The whole ``signoff run --record`` on the database without the ECO, with the constraints and configuration of the
final commit, passed 26 checks and failed these two. It printed SIGNOFF FAIL, because ``signoff/pending`` was written
while it ran; ``--only slack,electrical`` with the list then reported both as OPEN::

    FAIL  electrical   11 of 13 items passed, 241 s
            fail slew/func/SS: 7 pins over; worst place10048/A 0.36 ns (at most 0.32), _102206_/C1 0.352 ns (at most 0.32)
            fail slew/shift/SS: 7 pins over; worst place10048/A 0.36 ns (at most 0.32), _102206_/C1 0.352 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 244 s
            fail setup/func/SS: -0.020883 ns (at least 0), u_div.rem_sum[78]$_DFFE_PP_/QN to u_div.out_result[83]$_DFFE_PP_/D; 3 of 10220 endpoints miss, by 0.05373 ns in all

An earlier run on the same database, with the constraints of commit a7be895, also failed the shift mode's setup on
the reset ports (-3.43 ns, their 1 ns maximum delay counted from a 4 ns input delay) and the unread-input rule on
``csr_wdata[1]``. Both were fixed in the constraints and the configuration and passed in the run above.

The own checks on this layout all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``check-layout``
     - utilization 51.21% of the core less the keep-out, keep-out clean (0 cells, 0 M1 to M4 shapes), SLVT 14.1% of
       the cells, spares 3.42% of the cell area in 38 clusters, farthest cell 27.4 um from a cluster
   * - ``clock-arrival``
     - port-register skew at SS: issue 19.6, load 8.7, store 11.6, completion 21.7, register port 1.3 ps; macro clock
       pins 44.9 to 63.3 ps ahead of the register mean (318.6 ps) at SS
   * - ``scan-shift-sim``
     - all 8 chains shift on the final netlist
   * - ``four-state-sim``
     - no control output unknown after reset

.. list-table::
   :header-rows: 1

   * -
     - After the tree
     - Global route
     - Routed, extracted (sign-off)
   * - setup at SS, worst slack (ps)
     - +1.8
     - +6.6
     - -20.9 (TNS -53.7)
   * - hold at FF (ps)
     - +14.8
     - +14.8
     - +11.4
   * - hold buffers added
     - 1,208
     - 74
     -
   * - area (um\ :sup:`2`)
     - not reported
     - not reported
     - 7,421.6 of standard cells (signoff), 12,079.8 of cells and macros (``check-layout``)
   * - power at TT, workload (mW)
     - not measured
     - not measured
     - 43.0, of it 34.3 in the macros (estimate)
