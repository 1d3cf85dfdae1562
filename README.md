# skink-PDU

The packed-decimal execution unit of a mainframe core, with its own copy of the vector register file, built as one
flat block (`pdu`) in ASAP7 at 937.5 MHz. It adds, subtracts, multiplies, divides with remainder, shifts and rounds,
and compares signed 31-digit BCD numbers held in 128-bit registers, with condition codes and invalid-digit
exceptions. Operations arrive on a valid/ready issue link, results leave on the completion link, and 128 registers
live in 16 two-port 128 x 64 macros. A register port on an asynchronous 200 MHz service clock reaches the control
and status registers. Revision B, a metal-only respin of at most 30 gates per change, gives a zero sum the plus sign
and adds a CONTROL bit that sends divides to millicode.

![Final layout of release 1.1, revision A (run r26, whose layout r27 repeated): macros in the north and south rows, the keep-out in red](doc/pdu_layout.png)

Release 1.0 is commit 7e3066b. Only the branch main is kept with the repository, so no tag marks it; `git tag -a
v1.0 7e3066b` makes one in a clone. Its release run, r15 (`runs/r15_release.rst`), ran `make release` from a clean
checkout with an empty `build/`: it rebuilt revision A to GDS and made revision B on that layout, signed off both
under the release bars (`signoff run --release`, where no item may stay open) with **SIGNOFF PASS** for each, ran
every own check on both layouts, and wrote and timed the hand-off views of both revisions. Release 1.0 holds the
multiplier for 19 edges per multiply.

Release 1.1 holds it for 16, as the requirements give at `MUL_DIGITS` = 2, and takes `issue_ready` low at the first
edge of a core reset, so that no operation is accepted while the logic behind the issue link is in reset
(`tb/pdu_core_reset_tb.sv`). The RTL freeze was lifted for those two changes alone, and the outline, macros, pins,
power grid and clock structure are release 1.0's. Release 1.1 is commit 4386ff4. Its release run, r28
(`runs/r28_release11.rst`), ran `make release` at that commit from a clean checkout with an empty `build/`: it
built revision A to GDS, made revision B on that layout, signed off both under the release bars with **SIGNOFF
PASS** for each, ran every own check on both final layouts, and wrote and timed the views of both revisions. Its
figures are those of r27 (`runs/r27_release11.rst`), which the table cites. `git tag -a v1.1 4386ff4` marks it in a clone.

| Target | Specification | Release 1.1, revision A (r27) | Release 1.1, revision B (r27) | Release 1.0, revision A (r15) | Release 1.0, revision B (r15) | Source |
|---|---|---|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty | +10.7 ps; TT +286, FF +365 ps | +10.8 ps; TT +286, FF +365 ps | +22.0 ps; TT +304, FF +366 ps | +21.8 ps; TT +304, FF +366 ps | `signoff` slack |
| Hold at FF | 8 ps uncertainty | +9.9 ps (functional and shift) | +9.9 ps (functional and shift) | +9.7 ps (functional and shift) | +8.5 ps (functional and shift), at the new `csr_wdata[1]` register | `signoff` slack |
| Slew and capacitance | the library's 0.32 ns and 23.04 fF | 0.305 ns and 17.5 fF worst at SS | 0.305 ns and 17.5 fF worst at SS | 0.293 ns worst at SS | 0.293 ns worst at SS | `signoff` electrical |
| Add latency | 7 cycles | 7 | 7 | 7 | 7 | bench, `test=workload` |
| Single-cycle issue rate | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | bench, `test=workload` |
| Multiply spacing | 16 cycles at `MUL_DIGITS` = 2 (the locked limits allow 16) | 16 | 16 | 19, not met | 19, not met | bench, `test=workload` |
| Divide spacing | at most 66 cycles | 64 | 64 | 64 | 64 | bench, `test=workload` |
| Size | planned at about 48,000 cells, ceiling 96,000 | 52,599 logic cells, 9.6% over the plan (58,450 synthesized cells with buffers, ties and macros) | the same cells; spares as below | 52,209 logic cells, 9% over the plan (57,996 synthesized cells) | the same cells; 29 spare gates and 3 spare flops connected | `signoff` size, `make unit-cells` |
| Outline | 3:2 at 51% utilization | 194.4 x 129.6 um, 51.74% of the core less the keep-out | unchanged | 194.4 x 129.6 um, 51.25% | unchanged | `make check-layout` |
| Die area | at most 25,200 um<sup>2</sup>, fixed at RTL freeze | 25,194.2 um<sup>2</sup> | 25,194.2 um<sup>2</sup> | 25,194.2 um<sup>2</sup> | 25,194.2 um<sup>2</sup> | `signoff` goals |
| Keep-out | 15 x 15 um at 40% / 55%, no cells, no M1 to M4 | no cell and no M1 to M4 shape | no cell and no M1 to M4 shape | no cell and no M1 to M4 shape | no cell and no M1 to M4 shape | `make check-layout` |
| Routing layers | M1 to M7 | M2 to M7, no router violation, no judged DRC marker in the sampled windows | the same | M2 to M7, no router violation, no judged DRC marker in 52 sampled windows | the same | `signoff` routing, drc |
| SLVT share | at most 35% of cells | 15.1% | 15.1% | 14.1% | 14.1% | `make check-layout` |
| Static IR drop | within 2% per rail | 0.50% (3.5 mV) at 45.2 mW, estimate | 0.50% (3.5 mV) at 45.2 mW, estimate | 0.68% (4.7 mV) at 43.0 mW, estimate | 0.68% (4.7 mV) at 43.0 mW, estimate | `signoff` ir |
| Spare cells | 2% of cell area, every cell within 30 um | 3.36% in 38 clusters, farthest cell 27.2 um | 3.32%, with 31 gates and 3 flops used | 3.41% in 38 clusters, farthest cell 27.4 um | 3.37%, with 29 gates and 3 flops used | `make check-layout` |
| Macro clock lead | 25 to 75 ps ahead of the registers at SS | 56.6 to 71.7 ps ahead | 56.6 to 71.4 ps ahead | 40.3 to 61.9 ps ahead | 40.4 to 62.0 ps ahead | `make clock-arrival` |
| Port register skew | at most 40 ps per interface at SS | 0.8 to 25.5 ps | 2.2 to 25.5 ps | 1.4 to 22.7 ps | 2.0 to 22.7 ps | `make clock-arrival` |
| Metal-only respin | the two GDS differ only in metal and via layers; at most 30 gates per change | | no difference below M1 in 18 base layers and 152,984 placements; 2 and 29 gates | | no difference below M1 in 18 base layers and 151,540 placements | `make compare-gds`, `make respin-budget`, `signoff` frozen |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | `make check`, `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90% (draw 1) | 96.7% and 90% (draw 1) | 96.7% and 95% (draw 1) | 96.7% and 95% (draw 1) | `signoff` mutants |
| Hand-off views | timed alone as signed off | worst setup and hold, and the 36 figures of both modes at SS, TT and FF, within 0.033 ps | the same, within 0.023 ps | worst setup and hold equal to 0.001 ps in both modes at SS, TT and FF | the same, within 0.04 ps | `make views-check` |

Every timing and power figure that includes a macro rests on its typical-only model (derated 10%) and is an
estimate.

## RTL freeze

The RTL was frozen at commit a7be895. Its synthesis (run r07) gives 6,704.8 um<sup>2</sup> of standard cells
(57,996 cells with the macros, 52,209 of them logic) and 4,494.3 um<sup>2</sup> of macros (16 x 280.9). With the
growth of 1.14 measured from synthesis to global route, 51% utilization in a 3:2 outline gives a die of
194.4 x 129.6 um and a core of 190.08 x 125.28 um. Changes after the freeze go through the ECO flow, with one
exception: the freeze is lifted for release 1.1's multiplier change alone, because the requirements' 16-cycle hold
is not met by the 19 edges that r15 measured (`bench_mul_cycles`). That change keeps the outline.

## Revision B

Revision B is made on the routed database of revision A, whose RTL, flow and layout stay as they are.
`eco/revb.patch` changes the RTL and the bench, and make applies it to a copy in `build/revb`. The patched RTL is
synthesized as revision A was, for the equivalence check. `eco/revb.tcl` connects spare cells in revision A's final
database, routes the changed nets again and writes a database from which the flow's final report and GDS steps run.
`signoff/pdu_revb.toml` signs it off with the same limits, and its `[frozen]` table holds it to revision A's cells,
places, base layers, ports and outline.

| Change | Spare cells | Where |
|---|---|---|
| Preferred zero sign | 2 gates (INVx1, NAND2x1) | the sign-of-a input of the E3 sign select, from the clusters beside it |
| Divide to millicode | 29 gates and 3 flops (27 in release 1.0) | CONTROL bit 1, the status code, the divide start, the CONTROL decode and read-back, and the port and access registers of `csr_wdata[1]` with its input buffer and, since release 1.1, two spare buffers that delay it for hold |

A divide reads CONTROL bit 1 once, in its operand stage. `doc/interface.rst` gives the rule at the ports. With *Q*
the `service_clk` edge that first samples `csr_req` high and *W* the first `clk` edge after *Q* + 1, a divide that
starts before *W* reads the old value, one that starts after *W* reads the new one, either is allowed at *W*, and
every divide accepted after `csr_ack` rises reads the new value. Revision B's `millicode` bench run writes the bit in mid-traffic with divides accepted, queued,
started and running around each write, and after each reset alone. The reference model takes a revision switch, and
revision B's bench checks its vectors against `tests/cases/ops_revb.hex` (`model/gen_cases.py --revision B`).

The RTL of revision A registers `csr_wdata[1]` for the new bit, but nothing reads those two flops, so the
floorplan's dead-logic removal took them out of the layout. Two spare flops on `service_clk` leaves rebuild them. The
three spare flops take the names of their registers (`u_csr.data_port[1]`, `u_csr.access_data[1]`,
`u_csr.divide_millicode`), so that the constraints and the crossing checks find them, and the `[frozen]` table
allows exactly that rename.

## Status

In release 1.0 (r15), both revisions pass the whole `signoff` run under the release bars, in both modes (`func`, `shift`) at the slow,
typical and fast corners: function (bench, coverage, mutants, gate-level simulation of the synthesized and final
netlists), structure, crossings, equivalence of RTL, synthesized and final netlists, placement, macros, power grid,
routing, DRC (on the 52 of 260 windows that the command drew, the stock blocks' marker classes aside), LVS by tracing
metal and vias (the kit has no LVS deck), parasitics, setup, hold, slew and capacitance, clocks, constraints and
exceptions, power and static IR drop, the goals (the die area among them) and the record of `runs/signoff.csv`.
Revision B also passes the frozen check against revision A. The project's own checks pass on both final layouts:
utilization, keep-out, SLVT share, spares, clock arrival, the scan shift simulation of every chain and the
four-state simulation, and for revision B the GDS comparison with revision A.

In release 1.1 (runs r27 and r28) both revisions pass the whole `signoff run` under the release bars, with the checks listed
above, and every own check on their final layouts. `signoff/pending` is empty, because a release run allows no open item and a
row under which nothing fails must be removed (`signoff help`).

The hand-off views of both revisions (GDS, LEF, netlist, and for SS, TT and FF the SPEF, a Liberty model and a
standalone SDC of each mode) were timed alone in a bare `sta` session against the release run's sign-off slacks
(`make views-check`, `make revb-views-check`). `doc/integration.rst` lists every file.

Open:
- Revision B's change stops at its first attempt on this layout (DRT-1231 on `spare_15_0_flop/SI`) and is made
  again from revision A's database with that pin's net routed in whole, which passes at the second attempt.
- `runs/signoff.csv` holds r27's figures, written after the release run by `signoff run --record` on r27's final
  layouts of both revisions. The record checks of r27 and r28 had compared with r19's figures and passed within
  their 2%.
- The repair stage on the routed database was shaped on r23's layout, which r26 and r27 repeated up to detailed
  routing. It has met every limit on that layout alone; on another layout it may stop, and it then fails.
- CI's time depends on the machine. On the machine of r27 and r28 a clean clone of commit 21b7f8b passed its 15
  steps in 9.2 minutes (550 s) with nothing else running. On the earlier machine it took 20.8 minutes alone on
  release 1.1's RTL (commit c285699), over its 20-minute aim, and 22.2 minutes beside r26 (commit 17f5a13).
- Release 1.1 keeps release 1.0's outline at 51.74% of the core less the keep-out (r27), against the layout check's
  upper bound of 52%, so about 60 um<sup>2</sup> of cells separate it from that bound.
- The design is 9.6% over its planned size: 52,599 logic cells at `MUL_DIGITS` = 2 against about 48,000 (r27). The
  divider and the multiplier account for the excess (`doc/plan.rst`, Size at RTL freeze and Size of release 1.1).
  The sign-off limits' 96,000 cells are a ceiling at twice the planned size, not the plan.
- At `MUL_DIGITS` = 1, which the requirements accept, the locked bench fails every run that issues a multiply on its
  fixed due edge of a multiply that found its unit free (`make bench-mul-digits-1`, `runs/r17_bench_release11.rst`):
  the bench expects completion 25 edges after acceptance, and one digit a cycle takes 40.
- The sign-off limits give no output budget for `issue_ready` and no budget for the scan ports in either mode or for
  any port in shift mode. `signoff/pdu_common.toml` adds those as the specification gives them, for both revisions.
- Mutants (release 1.1, r19, r26 and r27): survivor 16 of the first draw and 103 and 105 of the control draw are
  equivalent by analysis (their proofs time out). 16 changes a digit choice that the final correction undoes. 103 holds
  `u_div.finish_phase` at 1, which matters only for a start in a write-back slot, which the sequencer never plans
  (release 1.0's 102). 105 inverts the encoding of `u_mul.high`, a register without reset that the final add's copy
  reads only after the load one edge after a start has written it. In revision B the same three survive, numbered 16,
  102 and 104 there (r27). Release 1.0's survivors were 16 and 102 of the first draw and 90
  of the second.
- A comment in `rtl/pdu_csr.sv` says that the flop for bit 1 is kept in this revision. Synthesis keeps it, but the
  layout does not (above). The RTL is frozen, so the comment stays, and revision B's patch removes it.
- The CONTROL bit 1 rule is stated with ideal clocks. In release 1.1's layout the `clk` tree arrives about 0.33 ns
  after the `service_clk` tree at SS (r27; 0.25 ns in release 1.0), so a core must not rely on the outcome of a divide
  that starts within 0.35 ns before or one `clk` cycle after *Q* + 1 (`doc/interface.rst`).
- Revision B's bench cannot tell the built bit from one that acts one `clk` edge later, because the rule's window
  allows either outcome at *W*. A bit delayed by two edges fails the `millicode` run.
- `scripts/unit_map.py` fails when a unit gets no placed cell or more than 1% of the logic cells match no unit. That
  was seen on the floorplan database and on a copy with the shifter's cells renamed, which is not kept as a case.
- The bench's assertions on the multiplier's held result and the divider's write-back wait are bound to internal
  signals, so `signoff` runs them in an extra bench under the coverage and mutant checks only, which don't count an
  extra bench at a release. `make bench-assertions` stands in as an own check of `make signoff` for both revisions
  (RTL only, since gate-level netlists lack the signals).
- The bench's model of the transfer rules follows the long-operation, overlap and random runs and revision B's
  millicode run, but not the other runs or the edges from a core reset until no long operation is outstanding. Four
  of its new failure messages were never the first failure on a bad input (`runs/r16_bench_occupancy.rst`).
- The views' Liberty models were not timed against the flat netlist at a top level, and their LEF and GDS were not
  checked apart from the sign-off of the layout they come from.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in slang front end), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit and its ORFS platform
come from `$FLOW_HOME`.

Test command (what CI runs first):

    make check

which runs `signoff run signoff/pdu.toml --only lock,design,bench,coverage,mutants` and the same for revision B
(`signoff/pdu_revb.toml`, on the patched sources that `make revb-source` writes). `.ci/run` runs it beside the flow
through placement (`make ci-flow`), and after placement the place and floorplan checks, `signoff run --early`, the
scan shift simulation and their bad cases. Beside the flow it also runs the model's self-test, the four-state
simulation and the bad cases of the floorplan check, the four-state simulation, the bench's source rule and
revision B's vectors, and the bad cases of the bench's checks of overlapping multiplies and its bound assertions. It
installs Iverilog, Verilator, KLayout, Python 3, make and patch from Debian's packages when one is missing. CI's
flow skips the flow's timing reports after the floorplan and placement steps, which only write report files: every
database from the floorplan on keeps the checksum of a full run's. The steps beside the flow run at a lower priority. On a clean clone of
commit 21b7f8b, with nothing else running, CI passed its 15 steps in 9.2 minutes (550 s) on the machine of runs r27
and r28. On the earlier machine, on a clean clone of
commit c285699, with nothing else running, CI passed its 15 steps in 20.8 minutes (1,250 s), of which the flow
through placement took 18.9 (1,134 s) and synthesis 5.2. Before that priority (commit 2d07b85) it took 22.4 minutes
(1,343 s), with 20.3 for the flow. Beside a release run's placement, without CI's other steps, the same flow took
16.6 minutes (998 s). CI of commit 7c10972, before the reports were skipped, took 22.9 minutes (1,375 s); on
release 1.0's RTL (commit ab5c13b) it took 15.8 minutes.

| Target | What it does |
|---|---|
| `make check` | bench, coverage and mutants of both revisions under `signoff` |
| `make model` | the reference model's self-test, both revisions |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow, each stage redone when its inputs' content changes; `route` ends with the slew, capacitance and setup repair on the routed wires (`flow/eco_repair.tcl`) |
| `make signoff` | both revisions: `make signoff-reva`, with revision B's synthesis beside revision A's flow and its ECO beside revision A's sign-off, then `make revb-signoff` |
| `make release` | `make signoff` under the release bars, then both revisions' views and their standalone timing check, side by side |
| `make signoff-reva` | every stage to GDS, the whole `signoff run`, then the own checks on the final layout |
| `make revb`, `make revb-synth`, `make revb-signoff` | revision B: the patched RTL and its synthesis, the ECO on revision A's final database, final report and GDS; then its whole `signoff run`, the own checks, the GDS comparison and the respin budget |
| `make revb-paths` | setup and hold of the worst path through each net that revision B made |
| `make compare-gds` | the two revisions' GDS differ only in metal and via layers from M1 up |
| `make respin-budget` | the spare gates that each of revision B's changes connects (at most 30) and the spare flops beside them, counted from the two final databases |
| `make views`, `make revb-views` | hand-off views in `build/views` and `build/views_revb`: GDS, abstract LEF, netlist, and for each of SS, TT and FF a SPEF, a Liberty model (without the ports' driving cell) and standalone constraints of each mode |
| `make views-check`, `make revb-views-check` | the views timed alone against the sign-off report's slacks (`SIGNOFF_OUT=` names another sign-off folder) |
| `make check-place`, `make check-floorplan` | constraints, macros, supplies, floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make check-layout`, `make clock-arrival` | utilization, keep-out, SLVT share, spares, and the clock at port registers and macros, on the final layout |
| `make scan-shift-sim`, `make four-state-sim` | the own scan and four-state simulations |
| `make bench-rule-bad` and every `-bad` target | shows the check failing on a bad input |
| `make bench-assertions` | the bench with its bound assertions, on the runs of the extra bench and the overlap run |
| `make bench-core-reset` | `tb/pdu_core_reset_tb.sv`: an operation offered at every edge across nine core resets, on both revisions and at `MUL_DIGITS` = 1; it fails where `issue_ready` is high while the core side is in reset |
| `make bench-release10` | release 1.0's bench on the current RTL, which it must fail in its early-completion sweep alone (needs commit 1a7a56b in the clone; outside CI) |
| `make bench-mul-digits-1` | the bench on a copy of the RTL with `MUL_DIGITS` = 1 (outside CI; it fails, see open items) |
| `make mul-paths` | worst setup slack at SS between the multiplier's register groups on the placed database, and the accumulate loop's worst path |
| `make image` | the layout picture of `IMAGE_ODB`, by default the final database (`doc/pdu_layout.png` was made by it) |
| `make density-map` | the placement density map (`doc/pdu_density.png` was made by it) |
| `make congestion-map` | the relative routing demand of a global route (`doc/pdu_congestion.png` was made by it) |
| `make unit-map` | the final placement coloured by unit (`doc/pdu_units.png` was made by it) |
| `make unit-cells` | the synthesized netlist's logic cells by unit |

`build/` holds every result; make it a link to a folder outside the checkout to keep results between clones.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pdu.sv` is the top |
| `sim/` | two-port model of the register-file macro |
| `tb/` | self-checking top-level bench, the bound assertions that an extra bench adds under coverage and mutants, and the core reset bench |
| `model/` | reference model of both revisions and the generator of `tests/cases/ops.hex` and `ops_revb.hex` |
| `flow/` | ORFS settings, constraints by mode, floorplan generator and hooks, the ECO's detailed route |
| `eco/` | revision B: the RTL and bench patch, the spare-cell ECO script and its path report |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the pending list |
| `scripts/` | the project's own checks and maps |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | the table of runs, a record of each that decided something, and the sign-off figures |
| `tests/cases/` | inputs the project writes: bench vectors and the checks' bad cases |
