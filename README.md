# Perlite-ACL

Perlite-ACL is the priority tuple-space search classifier of a DPU's virtual-switch ACL offload. It takes a 160-bit key from the
packet parser, searches up to 32 wildcard subtables in each of three probe lanes, one probe per lane per cycle, and returns the
best matching rule (hit, 15-bit rule ID, 16-bit priority) with the key's tag to the action stage. Tables are loaded and counters
read over a 32-bit AXI4-Lite port. The block is one flat level in ASAP7 with an L-shaped outline and 15 SRAM macros, to be
signed off at a 1,040 ps clock and then brought to 1,000 ps by a timing ECO on the routed database.

![placed layout](runs/placed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan and results in
[doc/verification.rst](doc/verification.rst). Every run of the flow is recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. The RTL, the bench and the flow through global routing are complete at full size. Detailed
routing, the GDS and the whole sign-off run have not finished, and the ECO to 1,000 ps has not been started. Setup and hold
below are from OpenROAD with the SDC of the func mode and estimated parasitics, not from sign-off's extraction. Figures that
involve the SRAMs rest on their typical-only views and are estimates. The figures come from the runs named in each row, made
from the RTL, constraints and flow of this commit.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench | all runs pass | 10 of 10 pass | signoff `--only design,bench` |
| Sustained rate | at most 2.0 cycles per key | 2.000 at 1,040 ps | bench `+test=workload` |
| Coverage | 90% lines and branches | 100% and 100% | signoff `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff `--only mutants` |
| Clock period, base, setup | 1,040 ps, slack at least 0 | +0.2 ps after global route and repair | runs/cts_3, runs/rebuild_1 |
| Hold, fast corner | slack at least 0 | +9.6 ps after global route and repair | runs/cts_3, runs/rebuild_1 |
| Netlist structure and clock crossings | nothing unlisted | pass on the global route | runs/rebuild_1 |
| Setup and hold uncertainty | 3% of the period, 8 ps | 31.2 and 62.4 ps, 8 ps in the SDC | signoff `--early` |
| Key port budget | 45% in and out | in the SDC, passes | signoff `--early` |
| Result port budget | 40% | in the SDC, passes | signoff `--early` |
| AXI4-Lite budget | 50% of its period | in the SDC, passes | signoff `--early` |
| SLVT share, base | at most 35% of cells | 1 cell of 64,951 (0.0%) | runs/cts_3 |
| Starting utilization | 52% | 52.1% of the L at the floorplan, 54.1% after the clock tree | runs/placed_4, runs/cts_3 |
| Global routing | no overflow | 0 | runs/cts_3 |
| Detailed routing | no violation | 22,882 markers after the first pass, 3,554 after the first repair pass, not finished | runs/route_1 |
| Static IR drop | 3% per rail | not measured yet | |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow, checked at placement | scripts/check_floorplan.tcl |
| Cells | about 48,000 | 57,832 synthesized, 64,951 after the clock tree | runs/lanes.rst, runs/cts_3 |
| Clock period, ECO | 1,000 ps | not started | |
| ECO limits | 5% of instances, 1% of area | not started | |

Closed: the specification and review table, the reference model, the RTL of every unit, the testbench with mutants and
coverage, the constraints of both modes, and the flow from synthesis through placement with eight stitched scan chains, the
early sign-off and the floorplan and chain check, all in CI. The clock tree clocks every SRAM 75 to 138 ps ahead of the
registers at the fast corner, and all 2,064 SRAM inputs meet hold there with no hold buffer on their nets (runs/cts_3). The
project's scan shift simulation passes through all eight chains of the placed design, with the return from shift of review
case R9, and the four-state reset simulation passes on the synthesized netlist (`make scan-sim`, `make reset-sim`). Open: detailed routing, fill and GDS, the whole sign-off run with its IR-drop and power figures, gate-level
runs of the bench on the final netlist, RTL freeze, and the ECO. Open items that stand for the project's own checks are listed in
`signoff/pending`.

## Tools

The project needs these installed tools: the `signoff` command (its sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), GNU make and Python 3. `build/` is a link to a folder outside the checkout; make
creates a plain folder when it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: generated cases up to date, signoff `--only lock,design,bench,coverage,mutants`, and the flow through placement with its checks and `signoff run --early` |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | runs the testbench through signoff |
| `make place` | synthesis and the flow through detailed placement |
| `make route`, `make gds` | clock tree, routing, fill and GDS |
| `make signoff` | the whole sign-off run and the project's own checks on the final database |
| `make scan-sim`, `make reset-sim`, `make slvt` | scan shift simulation, four-state reset simulation, SLVT share |

A stage of the flow is redone only when the content of its inputs changes. `.ci/run` calls `make ci`.
