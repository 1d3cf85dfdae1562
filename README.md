# skink-PDU

The packed-decimal execution unit of a mainframe core, with its own copy of the vector register file, built as one
flat block (`pdu`) in ASAP7 at 937.5 MHz. It adds, subtracts, multiplies, divides with remainder, shifts and rounds,
and compares signed 31-digit BCD numbers held in 128-bit registers, with condition codes and invalid-digit
exceptions. Operations arrive on a valid/ready issue link, results leave on the completion link, and 128 registers
live in 16 two-port 128 x 64 macros. A register port on an asynchronous 200 MHz service clock reaches the control
and status registers. Revision B, a metal-only respin of at most 30 gates per change, gives a zero sum the plus sign
and adds a CONTROL bit that sends divides to millicode.

![Final layout: macros in the north and south rows, the keep-out in red](doc/pdu_layout.png)

The picture and the figures below come from run r10, a `make signoff` of commit ef43051 from a clean checkout that
rebuilt revision A to GDS and gave **SIGNOFF PASS**, and from run r12, revision B made from r10's layout by the
spare-cell ECO of commit e1efa73, which gave **SIGNOFF PASS** under its own configuration with the same limits.
The project's own checks passed on both layouts. Run r13, a `make signoff` of commit 65ccdfb from a clean checkout,
rebuilt both revisions with the same figures and gave SIGNOFF PASS for each.

| Target | Specification | Revision A (r10) | Revision B (r12) | Source |
|---|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty | +22.0 ps; TT +304, FF +366 ps | +21.8 ps; TT +304, FF +366 ps | `signoff` slack |
| Hold at FF | 8 ps uncertainty | +9.7 ps (functional and shift) | +8.5 ps (functional and shift), at the new `csr_wdata[1]` register | `signoff` slack |
| Slew | the library's 0.32 ns | 0.293 ns worst at SS | 0.293 ns worst at SS | `signoff` electrical |
| Add latency | 7 cycles | 7 | 7 | bench, `test=workload` |
| Single-cycle issue rate | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench, `test=workload` |
| Multiply spacing | at most 32 cycles | 19 | 19 | bench, `test=workload` |
| Divide spacing | at most 66 cycles | 64 | 64 | bench, `test=workload` |
| Size | about 48,000 cells | 52,209 logic cells, 57,996 synthesized cells with buffers, ties and macros | the same cells; 29 spare gates and 3 spare flops connected | `signoff` size, `eco/revb.tcl` |
| Outline | 3:2 at 51% utilization | 194.4 x 129.6 um, 51.25% of the core less the keep-out | unchanged | `make check-layout` |
| Keep-out | 15 x 15 um at 40% / 55%, no cells, no M1 to M4 | no cell and no M1 to M4 shape | no cell and no M1 to M4 shape | `make check-layout` |
| Routing layers | M1 to M7 | M2 to M7, no router violation, no judged DRC marker in 52 sampled windows | M2 to M7, no router violation, no judged DRC marker in 52 sampled windows | `signoff` routing, drc |
| SLVT share | at most 35% of cells | 14.1% | 14.1% | `make check-layout` |
| Static IR drop | within 2% per rail | 0.68% (4.7 mV) at 43.0 mW, estimate | 0.68% (4.7 mV) at 43.0 mW, estimate | `signoff` ir |
| Spare cells | 2% of cell area, every cell within 30 um | 3.41% in 38 clusters, farthest cell 27.4 um | 3.37% in 38 clusters, farthest cell 27.4 um, with 29 gates and 3 flops used | `make check-layout` |
| Macro clock lead | 25 to 75 ps ahead of the registers at SS | 40.3 to 61.9 ps ahead | 40.4 to 62.0 ps ahead | `make clock-arrival` |
| Port register skew | at most 40 ps per interface at SS | 1.4 to 22.7 ps | 2.0 to 22.7 ps | `make clock-arrival` |
| Metal-only respin | the two GDS differ only in metal and via layers | | no difference below M1 in 18 base layers and 151,540 placements | `make compare-gds`, `signoff` frozen |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | `make check`, `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (draw 1) | 96.7% and 95% (draw 1) | `signoff` mutants |

Every timing and power figure that includes a macro rests on its typical-only model (derated 10%) and is an
estimate.

## RTL freeze

The RTL is frozen at commit a7be895. Its synthesis (run r07) gives 6,704.8 um<sup>2</sup> of standard cells
(57,996 cells with the macros, 52,209 of them logic) and 4,494.3 um<sup>2</sup> of macros (16 x 280.9). With the
growth of 1.14 measured from synthesis to global route, 51% utilization in a 3:2 outline gives a die of
194.4 x 129.6 um and a core of 190.08 x 125.28 um. Changes after the freeze go through the ECO flow.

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
| Divide to millicode | 27 gates and 3 flops | CONTROL bit 1, the status code, the divide start, the CONTROL decode and read-back, and the port and access registers of `csr_wdata[1]` with its input buffer |

The RTL of revision A registers `csr_wdata[1]` for the new bit, but nothing reads those two flops, so the
floorplan's dead-logic removal took them out of the layout. Two spare flops on `service_clk` leaves rebuild them. The
three spare flops take the names of their registers (`u_csr.data_port[1]`, `u_csr.access_data[1]`,
`u_csr.divide_millicode`), so that the constraints and the crossing checks find them, and the `[frozen]` table
allows exactly that rename.

## Status

Both revisions pass the whole `signoff` run, in both modes (`func`, `shift`) at the slow, typical and fast corners:
function (bench, coverage, mutants, gate-level simulation of the synthesized and final netlists), structure,
crossings, equivalence of RTL, synthesized and final netlists, placement, macros, power grid, routing, DRC (on the 52
of 260 windows that the command drew, the stock blocks' marker classes aside), LVS by tracing metal and vias (the
kit has no LVS deck), parasitics, setup, hold, slew and capacitance, clocks, constraints and exceptions, power and
static IR drop, and the goals. Revision B also passes the frozen check against revision A. The project's own checks
pass on both final layouts: utilization, keep-out, SLVT share, spares, clock arrival, the scan shift simulation of
every chain and the four-state simulation, and for revision B the GDS comparison with revision A.
`signoff/pending` is empty.

`make signoff` ran in one piece from a clean checkout of commit 65ccdfb (run r13, 122 minutes with 8 threads). It
built revision A to GDS, signed it off, made revision B on that layout and signed it off, and every own check passed.
Both verdicts were SIGNOFF PASS, and both record checks found the figures of r10 and r12 again
(`runs/r10_r12_rebuild_and_revision_b.rst`). The commits after 65ccdfb change documents and the hand-off views
only. The views of both revisions time alone, in a bare `sta` session for each mode at SS, TT and FF, to within
0.04 ps of r13's sign-off slacks (run r14, `runs/r14_views.rst`).

Open:
- The design is about 9% over its planned size (52,209 logic cells against about 48,000, `MUL_DIGITS` = 2;
  `runs/r01_first_synthesis.rst`).
- The sign-off limits give the planned size as 96,000 cells, twice the specification's 48,000, and no port budget
  for the scan ports, `issue_ready` or any port in shift mode. `signoff/pdu_common.toml` adds those as the
  specification gives them, for both revisions.
- Mutants: survivors 16 and 102 of the first draw and 90 of the second are equivalent by analysis (their proofs time
  out): 16 changes a digit choice that the final correction undoes, 102 needs a start in a write-back slot, which the
  sequencer never plans, and 90 changes `complete_status` only while `complete_valid` is low. In revision B the same
  two mutants of the first draw survive, numbered 16 and 101 there.
- A comment in `rtl/pdu_csr.sv` says that the flop for bit 1 is kept in this revision. Synthesis keeps it, but the
  layout does not (above). The RTL is frozen, so the comment stays, and revision B's patch removes it.
- The reference model and `tests/cases/ops.hex` follow revision A. Revision B's bench changes the vectors' expected
  sign of an exact zero sum, and its own reference gives the rest.
- The interface leaves open at which edge an operation in flight sees a change of CONTROL bit 1, so the bench
  changes it only while the unit is idle.
- `flow/eco_route.tcl` retries revision B's detailed route on DRT-1231 (a pin without an access point). Revision B
  has never needed the retry, so that branch has not run.
- CI took 22 and 25 minutes on clean clones of commits ef43051 and 65ccdfb, each with a `make signoff` running
  beside it, and 21 minutes alone on commit 64add5a, against an aim of 20. The flow through placement takes most of it, with the function checks running
  beside it.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in slang front end), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit and its ORFS platform
come from `$FLOW_HOME`.

Test command (what CI runs first):

    signoff run signoff/pdu.toml --only lock,design,bench,coverage,mutants

or `make check`. `.ci/run` runs it beside the flow through placement with its checks and `signoff run --early`
(`make ci-flow`), and also runs the model's self-test, the scan shift and four-state simulations and the bad cases
of the floorplan check, the place checks, the scan shift simulation, the four-state simulation and the bench's
source rule. It installs Iverilog, Verilator, KLayout, Python 3, make and patch from Debian's packages when one is
missing.

| Target | What it does |
|---|---|
| `make check` | bench, coverage and mutants under `signoff` |
| `make model` | the reference model's self-test |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow, each stage redone when its inputs' content changes |
| `make signoff` | both revisions: `make signoff-reva`, then `make revb-signoff` |
| `make signoff-reva` | every stage to GDS, the whole `signoff run`, then the own checks on the final layout |
| `make revb`, `make revb-signoff` | revision B: the patched RTL and its synthesis, the ECO on revision A's final database, final report and GDS; then its whole `signoff run`, the own checks and the GDS comparison |
| `make revb-paths` | setup and hold of the worst path through each net that revision B made |
| `make compare-gds` | the two revisions' GDS differ only in metal and via layers from M1 up |
| `make views`, `make revb-views` | hand-off views in `build/views` and `build/views_revb`: GDS, abstract LEF, netlist, and for each of SS, TT and FF a SPEF, a Liberty model (without the ports' driving cell) and standalone constraints of each mode |
| `make views-check`, `make revb-views-check` | the views timed alone against the sign-off report's slacks (`SIGNOFF_OUT=` names another sign-off folder) |
| `make check-place`, `make check-floorplan` | constraints, macros, supplies, floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make check-layout`, `make clock-arrival` | utilization, keep-out, SLVT share, spares, and the clock at port registers and macros, on the final layout |
| `make scan-shift-sim`, `make four-state-sim` | the own scan and four-state simulations |
| `make bench-rule-bad` and every `-bad` target | shows the check failing on a bad input |
| `make image` | the layout picture (`doc/pdu_layout.png` was made by it) |
| `make density-map` | the placement density map (`doc/pdu_density.png` was made by it) |
| `make congestion-map` | the relative routing demand of a global route (`doc/pdu_congestion.png` was made by it) |
| `make unit-map` | the final placement coloured by unit (`doc/pdu_units.png` was made by it) |

`build/` holds every result; make it a link to a folder outside the checkout to keep results between clones.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pdu.sv` is the top |
| `sim/` | two-port model of the register-file macro |
| `tb/` | self-checking top-level bench |
| `model/` | reference model and the generator of `tests/cases/ops.hex` |
| `flow/` | ORFS settings, constraints by mode, floorplan generator and hooks, the ECO's detailed route |
| `eco/` | revision B: the RTL and bench patch, the spare-cell ECO script and its path report |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the pending list |
| `scripts/` | the project's own checks and maps |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | the table of runs, a record of each that decided something, and the sign-off figures |
| `tests/cases/` | inputs the project writes: bench vectors and the checks' bad cases |
