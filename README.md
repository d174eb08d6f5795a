# Perlite-ACL

Perlite-ACL is the priority tuple-space search classifier of a DPU's virtual-switch ACL offload. It takes a 160-bit key from the
packet parser, searches up to 32 wildcard subtables in each of three probe lanes, one probe per lane per cycle, and returns the
best matching rule (hit, 15-bit rule ID, 16-bit priority) with the key's tag to the action stage. Tables are loaded and counters
read over a 32-bit AXI4-Lite port. The block is one flat level in ASAP7 with an L-shaped outline and 15 SRAM macros, to be
signed off at a 1,040 ps clock and then brought to 1,000 ps by a timing ECO on the routed database.

![routed layout](runs/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan and results in
[doc/verification.rst](doc/verification.rst). Every run of the flow is recorded in [runs/](runs/README.rst).

## Status

The design is not signed off. The RTL is frozen (since commit fa677da, see the specification), and the outline is fixed:
a die of 292.356 x 225.180 um with its north-east quarter (145.098 x 111.780 um) notched out, 49,613.7 um2. The flow reaches
a routed database and a GDS. The whole sign-off run (`signoff run signoff/perlite.toml`, both modes, slow, typical and fast
corners) ran on run route_2, made from commit 34f7c1c, and failed on routing, slack, electrical and record, each listed in
`signoff/pending`. Its figures are below. Figures that involve the SRAMs rest on their typical-only views and are estimates.
The ECO to 1,000 ps has not been started.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench | all runs pass | 10 of 10 pass, and on both netlists from four starts | sign-off, route_2 |
| Sustained rate | at most 2.0 cycles per key | 2.000 at 1,040 ps | sign-off, route_2 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, route_2 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off, route_2 |
| Equivalence and RTL match | proved | pass (24 of 28,381 points by random cycles) | sign-off, route_2 |
| Clock period, base, setup | 1,040 ps, slack at least 0 | +22.5 ps | sign-off, route_2 |
| Hold | slack at least 0 | -12.6 ps slow, -7.7 ps fast (open) | sign-off, route_2 |
| Slew | 320 ps | 60 pins over, worst 386.5 ps (open) | sign-off, route_2 |
| Registers at ports | 5% of the period from their mean | 51.7 ps of 52 ps | sign-off, route_2 |
| Clock skew, latency, slew | clock slew at most 60 ps | 116.7 ps, 622 ps, 33.6 ps | sign-off, route_2 |
| Detailed routing | no marker | 3 in route_2 (open); 0 from the router in route_3, not signed off | route_2, route_3 |
| DRC, LVS | no class beyond a stock block's | pass | sign-off, route_2 |
| Static IR drop | 3% per rail | 1.15% (estimate) | sign-off, route_2 |
| Power | reported | 91.1 mW, SRAMs 75.6 mW (estimate) | sign-off, route_2 |
| SLVT share, base | at most 35% of cells | 1 cell (0.0%) | runs/cts_3 |
| Starting utilization | 52% | 52.1% of the L | route_2 floorplan |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | sign-off, route_2 |
| Cells | about 48,000 | 57,817 synthesized, 65,343 placed | sign-off, route_2 |
| Scan shift through every chain | pass | pass on route_2's final netlist | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on route_2's final netlist | `make reset-sim` |
| Clock period, ECO | 1,000 ps | not started | |
| ECO limits | 5% of instances, 1% of area | not started | |

Closed: the specification, review table, reference model, RTL, testbench with mutants and coverage, constraints of both
modes, scan, clock trees, routing to GDS, and every function, logic, crossing, layout and deck check of sign-off. Open: hold
and slew after routing, which need the repair stage after detailed routing (`flow/route_repair.tcl`, out of the make chain
until it runs clean, runs/route_3); a sign-off run on a database with the rest macros apart; the record file; and the ECO.
`make handoff` writes the abstract LEF and the Liberty views, and has not run on a final database yet.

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
| `make route`, `make gds`, `make handoff` | clock tree, routing, fill and GDS; abstract LEF and Liberty views |
| `make signoff` | the whole sign-off run and the project's own checks on the final database |
| `make scan-sim`, `make reset-sim`, `make slvt` | scan shift simulation, four-state reset simulation, SLVT share |

A stage of the flow is redone only when the content of its inputs changes. `.ci/run` calls `make ci`.
