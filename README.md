# skink-PDU

The packed-decimal execution unit of a mainframe core, with its own copy of the vector register file, built as one
flat block (`pdu`) in ASAP7 at 937.5 MHz. It adds, subtracts, multiplies, divides with remainder, shifts and rounds,
and compares signed 31-digit BCD numbers held in 128-bit registers, with condition codes and invalid-digit
exceptions. Operations arrive on a valid/ready issue link, results leave on the completion link, and 128 registers
live in 16 two-port 128 x 64 macros. A register port on an asynchronous 200 MHz service clock reaches the control
and status registers.

![Final layout: macros in the north and south rows, the keep-out in red](doc/pdu_layout.png)

The picture and the figures below come from run r09: the RTL of commit a7be895 (RTL freeze) taken to GDS with the
flow of commit e692fd3, from the placement of the clean rebuild r08, and the whole `signoff run --record` on it,
which gave **SIGNOFF PASS**. The project's own checks passed on the same layout.

| Target | Specification | Measured (r09) | Source |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty | +22.0 ps; TT +304, FF +366 ps | `signoff` slack |
| Hold at FF | 8 ps uncertainty | +9.7 ps (functional and shift) | `signoff` slack |
| Slew | the library's 0.32 ns | 0.293 ns worst at SS | `signoff` electrical |
| Add latency | 7 cycles | 7 | bench, `test=workload` |
| Single-cycle issue rate | 1,000 per 1,000 cycles | 1,000 | bench, `test=workload` |
| Multiply spacing | at most 32 cycles | 19 | bench, `test=workload` |
| Divide spacing | at most 66 cycles | 64 | bench, `test=workload` |
| Size | about 48,000 cells | 52,209 logic cells, 57,996 synthesized cells with buffers, ties and macros | `signoff` size |
| Outline | 3:2 at 51% utilization | 194.4 x 129.6 um, 51.25% of the core less the keep-out | `make check-layout` |
| Keep-out | 15 x 15 um at 40% / 55%, no cells, no M1 to M4 | no cell and no M1 to M4 shape | `make check-layout` |
| Routing layers | M1 to M7 | M2 to M7, no router violation, no judged DRC marker in 52 sampled windows | `signoff` routing, drc |
| SLVT share | at most 35% of cells | 14.1% | `make check-layout` |
| Static IR drop | within 2% per rail | 0.68% (4.7 mV) at 43.0 mW, estimate | `signoff` ir |
| Spare cells | 2% of cell area, every cell within 30 um | 3.41% in 38 clusters, farthest cell 27.4 um | `make check-layout` |
| Macro clock lead | 25 to 75 ps ahead of the registers at SS | 40.3 to 61.9 ps ahead | `make clock-arrival` |
| Port register skew | at most 40 ps per interface at SS | 1.4 to 22.7 ps | `make clock-arrival` |
| Coverage | 90% of lines and branches | 100% and 100% | `make check` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (draw 1) | `make check` |

Every timing and power figure that includes a macro rests on its typical-only model (derated 10%) and is an
estimate.

## RTL freeze

The RTL is frozen at commit a7be895. Its synthesis (run r07) gives 6,704.8 um<sup>2</sup> of standard cells
(57,996 cells with the macros, 52,209 of them logic) and 4,494.3 um<sup>2</sup> of macros (16 x 280.9). With the
growth of 1.14 measured from synthesis to global route, 51% utilization in a 3:2 outline gives a die of
194.4 x 129.6 um and a core of 190.08 x 125.28 um. Changes after the freeze go through the ECO flow.

## Status

Passed in the whole `signoff` run of r09, in both modes (`func`, `shift`) at the slow, typical and fast corners:
function (bench, coverage, mutants, gate-level simulation of the synthesized and final netlists), structure,
crossings, equivalence of RTL, synthesized and final netlists, placement, macros, power grid, routing, DRC (on the 52
of 260 windows that the command drew, the stock blocks' marker classes aside), LVS by tracing metal and vias (the
kit has no LVS deck), parasitics, setup, hold, slew and capacitance, clocks, constraints and exceptions, power and
static IR drop, and the goals. The project's own checks pass on the final layout: utilization, keep-out, SLVT share,
spares, clock arrival, the scan shift simulation of every chain and the four-state simulation. `signoff/pending` is
empty.

`make signoff` ran in one piece from a clean checkout of commit b4b3162 (run r08, 162 minutes). It rebuilt r07's
layout exactly and gave SIGNOFF OPEN, with the setup and slew misses that commit e692fd3 then closed
(`runs/r08_r09_clean_rebuild_margins.rst`). r09 reused r08's placement, whose inputs that commit left unchanged.

Open:
- The design is about 9% over its planned size (52,209 logic cells against about 48,000, `MUL_DIGITS` = 2;
  `runs/r01_first_synthesis.rst`).
- The sign-off limits give the planned size as 96,000 cells, twice the specification's 48,000, and no port budget
  for the scan ports, `issue_ready` or any port in shift mode. `signoff/pdu.toml` adds those as the specification
  gives them.
- Mutants: survivors 16 and 102 of the first draw and 90 of the second are equivalent by analysis (their proofs time
  out): 16 changes a digit choice that the final correction undoes, 102 needs a start in a write-back slot, which the
  sequencer never plans, and 90 changes `complete_status` only while `complete_valid` is low.
- Two metal-only changes for the next revision (preferred zero sign, divide to millicode) are provided for in this
  revision but not yet built.
- The route ECO (`make route-eco`) is outside the flow. Its incremental route did not converge on r07's database
  (`runs/r06_r07_frozen_rtl.rst`), and r09 needed no ECO.
- The hand-off constraints source `flow/pdu_crossings.sdc` and the sign-off command's `/opt/signoff/sdc.tcl` (mean
  clock arrival) by path, so they are read from the repository's root on a machine with that command.
- CI took 31 to 37 minutes on a clean clone against an aim of 20, and 46 minutes with two flow runs beside it. The
  flow through placement takes most of it, with the function checks running beside it.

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
| `make signoff` | every stage to GDS, the whole `signoff run`, then the own checks on the final layout |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, netlist, SPEF, constraints by mode, and a Liberty model for each corner (without the ports' driving cell) |
| `make route-eco` | repair on the extracted parasitics of the routed design and incremental routing, outside the flow |
| `make check-place`, `make check-floorplan` | constraints, macros, supplies, floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make check-layout`, `make clock-arrival` | utilization, keep-out, SLVT share, spares, and the clock at port registers and macros, on the final layout |
| `make scan-shift-sim`, `make four-state-sim` | the own scan and four-state simulations |
| `make bench-rule-bad` and every `-bad` target | shows the check failing on a bad input |
| `make image` | the layout picture (`doc/pdu_layout.png` was made by it) |
| `make density-map` | the placement density map (`doc/pdu_density.png` was made by it) |
| `make congestion-map` | the relative routing demand of a global route (`doc/pdu_congestion.png` was made by it) |

`build/` holds every result; make it a link to a folder outside the checkout to keep results between clones.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pdu.sv` is the top |
| `sim/` | two-port model of the register-file macro |
| `tb/` | self-checking top-level bench |
| `model/` | reference model and the generator of `tests/cases/ops.hex` |
| `flow/` | ORFS settings, constraints by mode, floorplan generator and hooks, the route ECO |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks and maps |
| `doc/` | specification, interface, integration notes, design review, pictures |
| `runs/` | the table of runs, a record of each that decided something, and the sign-off figures |
| `tests/cases/` | inputs the project writes: bench vectors and the checks' bad cases |
