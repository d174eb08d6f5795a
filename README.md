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

The design is not signed off. The RTL, the bench and the flow through placement are complete at full size. The clock tree,
routing, GDS and the whole sign-off run are in progress, and the ECO to 1,000 ps has not been started. The figures below come
from commit 97a9668 and the runs named in each row.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench | all runs pass | 10 of 10 pass | signoff `--only design,bench` |
| Sustained rate | at most 2.0 cycles per key | 2.000 at 1,040 ps | bench `+test=workload` |
| Coverage | 90% lines and branches | 100% and 100% | signoff `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff `--only mutants` |
| Clock period, base | 1,040 ps, setup slack at least 0 | +67.6 ps after placement, ideal clocks | runs/placed_4 |
| Setup uncertainty, hold uncertainty | 3% of the period, 8 ps | 31.2 and 62.4 ps, 8 ps in the SDC | signoff `--early` |
| Key port budget | 45% in and out | in the SDC, passes | signoff `--early` |
| Result port budget | 40% | in the SDC, passes | signoff `--early` |
| AXI4-Lite budget | 50% of its period | in the SDC, passes | signoff `--early` |
| SLVT share, base | at most 35% of cells | 0% after placement | runs/placed_4 |
| Starting utilization | 52% | 52.1% over the L | runs/placed_4 |
| Static IR drop | 3% per rail | not measured yet | |
| Routing layers | signals M1 to M7, power M8 and M9 | in the flow settings, checked at placement | scripts/check_floorplan.tcl |
| Cells | about 48,000 | 57,832 synthesized at three lanes | runs/placed_4, runs/lanes.rst |
| Clock period, ECO | 1,000 ps | not started | |
| ECO limits | 5% of instances, 1% of area | not started | |

Closed: the specification and review table, the reference model, the RTL of every unit, the testbench with mutants and
coverage, the constraints of both modes, and the flow from synthesis through placement with the scan chains stitched and the
early sign-off passing. Open: the clock tree, routing and GDS, the whole sign-off run, the IR-drop figure, and the ECO.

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
