# skink-PDU

The packed-decimal execution unit of a mainframe core, with its own copy of the vector register file, built as one
flat block (`pdu`) in ASAP7 at 937.5 MHz. It adds, subtracts, multiplies, divides with remainder, shifts and rounds,
and compares signed 31-digit BCD numbers held in 128-bit registers, with condition codes and invalid-digit
exceptions. Operations arrive on a valid/ready issue link, results leave on the completion link, and 128 registers
live in 16 two-port 128 x 64 macros. A register port on an asynchronous 200 MHz service clock reaches the control
and status registers.

![Placed layout: macros in the north and south rows, the keep-out in red](doc/pdu_place.png)

The picture comes from run r02 (commit 9fcc6ab) and the figures from r02 to r04 (r03 and r04 from commit bd9ffd8,
with spare cells; the RTL is that of this tree). r02 and r03 stop after detailed placement, and r04 after global
route. The design is **not signed off**: routing was not finished and no GDS is built yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 0.63 V, 100 C, 5% OCV, 32 ps uncertainty | worst setup slack +80.0 ps, TNS 0 after placement, ideal clocks | r03 |
| Hold at FF | 8 ps uncertainty | +15.0 ps after the clock tree and global route, not routed | r04 |
| Add latency | 7 cycles | 7 | bench, `test=workload` |
| Single-cycle issue rate | 1,000 per 1,000 cycles | 1,000 | bench, `test=workload` |
| Multiply spacing | at most 32 cycles | 19 | bench, `test=workload` |
| Divide spacing | at most 66 cycles | 64 | bench, `test=workload` |
| Size | about 48,000 cells | 52,357 logic cells (58,148 with buffers, ties and macros) | r01, r02 |
| Outline | 3:2 at 51% utilization | 200.88 x 133.92 um, 47.0% at placement | r03 |
| Keep-out | 15 x 15 um at 40% / 55%, no cells, no M1 to M4 | placed clean (`make check-floorplan`) | r02 |
| Routing layers | M1 to M7 | M2 to M7 set; not routed | r02 |
| SLVT share | at most 35% of cells | 13.4% at placement | r02 |
| Static IR drop | within 2% per rail | not measured | |
| Spare cells | 2% of cell area, every cell within 30 um | 3.9%, 41 clusters, farthest cell 27.9 um | r03 |
| Coverage | 90% of lines and branches | 100% and 100% | `make check` |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 95% (draw 1) | `make check` |

The figures marked r02 rest in part on the macro's typical-only timing view (derated 10%) and are estimates where a
path reaches a macro.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the
reference model (`model/`), the full RTL, the self-checking bench (ten runs) with 100% line and branch coverage and
its mutants, constraints for the functional and shift modes, and the flow through placement with its checks,
spare clusters, the scan shift simulation of every chain and the four-state reset simulation.
Sign-off's structure and crossings checks pass on the placed netlist (r02), ahead of a final one. The
placed setup timing at the slow corner is met with 83 ps to spare.

Open:
- Clock tree (with the macros' early clock branch), hold repair, routing, antennas, fill, GDS, `make signoff` and
  the whole `signoff` run in both modes.
- The project's own checks of IR drop, SLVT share, spare coverage and skew on the final layout.
- The clock-tree and routing settings (`flow/cts.mk`, `flow/route.mk` and their hooks) have been run through the
  clock tree and global route once (r04: setup +4.0 ps at SS, hold +15.0 ps at FF, no overflow). Detailed routing
  was stopped unfinished, and the macros' early clock branch is not built: the tree balances the macros to the
  registers instead.
- Utilization: the floorplan sized the core for 20% growth from synthesis, and only 4.4% was spent by placement, so
  the outline is to be recomputed from the measured area at RTL freeze.
- The design is about 9% over its planned size (`runs/r01_first_synthesis.rst`).
- The sign-off limits give the planned size as 96,000 cells, twice the specification's 48,000.
- Mutants of the second draw (`--seed 2`): two survive. One forces `slot_reads_a`, which changes
  `complete_status` only while `complete_valid` is low (no value is specified there). The other changes only when
  a MUL starts after a queued DIV, not what it returns, and needs a latency check that the bench lacks.
- CI takes about 36 minutes against an aim of 20.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in slang front end), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit and its ORFS platform
come from `$FLOW_HOME`.

Test command (what CI runs first):

    signoff run signoff/pdu.toml --only lock,design,bench,coverage,mutants

or `make check`. `.ci/run` then runs the model's self-test, the floorplan check's bad case, the flow through placement
with its checks and `signoff run --early` (`make ci-flow`), and the scan shift and four-state simulations with
their bad cases.

| Target | What it does |
|---|---|
| `make check` | bench, coverage and mutants under `signoff` |
| `make model` | the reference model's self-test |
| `make synth`, `make floorplan`, `make place` | the flow, each stage redone when its inputs' content changes |
| `make check-place`, `make check-floorplan` | constraints, macros, supplies, floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make image` | the layout picture (`doc/pdu_place.png` was made by it) |
| `make scan-shift-sim`, `make four-state-sim` | the own scan and four-state simulations (`-bad` targets show each failing) |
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
| `flow/` | ORFS settings, constraints by mode, floorplan generator and hooks |
| `signoff/` | sign-off configuration and the specification's limits |
| `scripts/` | the project's own checks and maps |
| `doc/` | specification, interface, design review, pictures |
| `runs/` | the table of runs and a record of each that decided something |
| `tests/cases/` | inputs the project writes: bench vectors, the floorplan check's bad case |
