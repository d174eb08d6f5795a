# Perlite-ACL

Perlite-ACL is the priority tuple-space search classifier of a DPU's virtual-switch ACL offload. It takes a 160-bit key from the
packet parser, searches up to 32 wildcard subtables in each of three probe lanes, one probe per lane per cycle, and returns the
best matching rule (hit, 15-bit rule ID, 16-bit priority) with the key's tag to the action stage. Tables are loaded and counters
read over a 32-bit AXI4-Lite port. The block is one flat level in ASAP7 with an L-shaped outline and 15 SRAM macros, to be
signed off at a 1,040 ps clock and then brought to 1,000 ps by a timing ECO on the routed database.

![routed layout of run route_5](runs/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan and results in
[doc/verification.rst](doc/verification.rst). Every run of the flow is recorded in [runs/](runs/README.rst).

## Status

Release 1.0 is not made and the rebuilt base is not signed off. The last revision that passed sign-off is still commit
e0ffdd8 (run route_4 and ECO eco_1), described after the table below.

Run route_6 ([runs/route_6.rst](runs/route_6.rst)) rebuilt the base from a clean checkout and an empty build folder
at 8 threads, with one change to the clock tree: the tree builder had left two registers on branch nets, one buffer
earlier than their neighbours, and one of them had failed route_5's sign-off on port skew (57.8 ps against 52 ps at the
slow corner, [runs/route_5.rst](runs/route_5.rst)); the tree stage now moves such registers to a leaf net and fails if one
is left. The rebuild reached the detailed route with no marker. Its repair after routing then needed new cells for the
first time (a hold buffer at a scan-chain head), so nets had to be routed again on the routed database:

- Part of the stored-wire markers that stalled every earlier reroute (659 on M1 and M2 in reroute_1) come from the clock
  tree's double-spacing rules, which the router applies on reading to the clock wires' pieces that the main route drew at
  the default rule next to the pins: taking half of the rules off halved them ([runs/reroute_2.rst](runs/reroute_2.rst)).
  The reroute now sets the standing nets' clock rules aside.
- A slew miss now takes a faster threshold on its driver before a buffer (the buffer's new net had kept 51 markers
  through four attempts).
- One reroute ended with no marker but with 82 standing nets left without a wire: the router had ripped them up and,
  with their guides taken out, could not route them back. Every net now keeps its guides, and the stage fails when a
  net is left without a wire (the test failed on that database and passed on the main route's).

A third run of that repair, with every guide kept and only the clock rules set aside, met markers again in its first
pass (139 at 30%, against 286 on route_5's database with every rule in place), so the clock rules explain only part of
them, and it was did not converge: after its second attempt had ended with 310 markers, the stage stopped itself after its fourth attempt with 314 markers: 'route_repair: attempt 4 ended with 314 markers and no net left to open'; its third and fourth attempts each ended at 314 markers (368, 323, 314 and 1,397, 369, 323, 314 over their passes). Route_6 therefore has no final database from
the current flow, and neither revision of it has been signed off.

Open (`signoff/pending` and below): the rebuilt base and the ECO have no sign-off run; the port-skew fix is in the tree
but not signed off; the incremental reroute's passes each visit the whole block (about 8 min at 8 threads) and the
reroute check (`make reroute-check`) has not been run with the fix; hold buffers stay over the aim of 2,000 (about 2,350
in route_5 and route_6, mostly at the key and AXI inputs and on the SRAMs' read paths at the slow corner); the hand-off
folders and the integration notes still carry route_4's and eco_1's figures; `signoff run --release` was not run.

| Figure | route_4 / eco_1 | route_5 / eco_2 |
|---|---|---|
| Hold buffers | 10,944 | 2,353 (112 scan, 1,194 register, 1,047 port, 0 SRAM) |
| Placed cells, cell area | 70,119, 9,145.1 um2 | 61,638, 8,534.1 um2 |
| `clk` insertion, slow / fast, after the tree's repair | 636.6 / 359.3 ps (cts_3) | 504.9 / 301.1 ps |
| `clk` skew, slow / fast, after the tree's repair | 94.3 / 75.3 ps (cts_3) | 94.0 / 69.2 ps |
| SRAM clock offset, fast / slow | 75.1 to 137.9 / 125.6 to 261.4 ps (cts_3) | 78.2 to 101.4 / 103.2 to 200.1 ps |
| `clk` insertion and skew, slow, final extracted wires | 582.7 ps, 107.3 ps | 470.5 ps, 106.2 ps |
| SRAM offset, fast, final extracted wires; SRAM input hold | 74 to 96 ps; worst 65.8 ps, 0 buffers | 65.4 to 99.8 ps; worst 65.2 ps, 0 buffers |
| Global route and its repair | 2,443 s, 0 overflow | 187 s, 0 overflow |
| Detailed route | 4,580 s, 0 markers | 4,136 s, 0 markers |
| Repair after routing | nothing changed | 8 threshold swaps, no net rerouted |
| Final setup / hold at 1,040 ps | +18.1 / +5.8 ps (sign-off) | +7.7 / +1.1 ps (sign-off) |
| Power, IR drop (estimates) | 91.1 mW, 1.58% | 91.1 mW, 1.57% |
| ECO at 1,000 ps | 32 swaps, +11.2 ps | 47 swaps, +10.3 ps (sign-off), hold +1.1 ps |
| Sign-off | SIGNOFF PASS, both revisions | FAIL on port skew (1 of 1,533 port registers) and on the stale runs/signoff.csv; every other check passed |

The rest of this section describes the last signed-off revision, commit e0ffdd8.

Both revisions are signed off. `make signoff` from a clean checkout of commit e0ffdd8 ran the whole
`signoff run signoff/perlite.toml` on the base at 1,040 ps and `signoff run signoff/perlite_eco.toml` on the ECO at
1,000 ps, both modes at the slow, typical and fast corners, and gave SIGNOFF PASS for each (base: 28 checks passed; lock,
frozen, antenna, rebuilt, levels and faults not applicable; ECO: 29 passed, the frozen check against the base among them;
lock, antenna, rebuilt, levels and faults not applicable), and the project's own scripts passed on both final databases
("signoff: every check passed"). The lock was not applicable beside a bare clone; `signoff lock` in the working copy gave
LOCK PASS. The ECO's first round swaps 32 cells to SLVT in place and reroutes nothing ([runs/eco_1.rst](runs/eco_1.rst)).
The RTL is frozen (since commit fa677da, see the specification), and the outline is fixed: a die of
292.356 x 225.180 um with its north-east quarter (145.098 x 111.780 um) notched out, 49,613.7 um2. The base figures below
come from run route_4 ([runs/route_4.rst](runs/route_4.rst)), the flow from an empty build folder, whose stage keys equal
those of commit e0ffdd8, so that checkout rebuilt nothing; the ECO's figures come from run eco_1 on that database. Both
were read from the sign-off run above. Figures that involve the SRAMs
rest on their typical-only views and are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench | all runs pass | 10 of 10 pass, and on both netlists from four starts | sign-off, route_4 |
| Sustained rate | at most 2.0 cycles per key | 2.000 at 1,040 ps | sign-off, route_4 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, route_4 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off, route_4 |
| Equivalence and RTL match | proved | pass (24 of 28,381 points by random cycles) | sign-off, route_4 |
| Clock period, base, setup | 1,040 ps, slack at least 0 | +18.1 ps | sign-off, route_4 |
| Hold | slack at least 0 | +5.8 ps | sign-off, route_4 |
| Slew, capacitance | Liberty's and the SDC's limits | no pin over | sign-off, route_4 |
| Registers at ports | 5% of the period from their mean | 32.2 ps of 52 ps | sign-off, route_4 |
| Clock skew, latency, slew | clock slew at most 60 ps | 107.3 ps, 627.5 ps, 41.8 ps | sign-off, route_4 |
| SRAM clock offset, SRAM input hold | hold met with no buffer | 74 to 96 ps ahead (fast), worst 65.8 ps, 0 buffers | `make final-clock-report`, route_4 |
| Detailed routing | no marker | 0 | sign-off, route_4 |
| DRC, LVS | no class beyond a stock block's | pass (DRC on 138 of 690 windows) | sign-off, route_4 |
| Static IR drop | 3% per rail | 1.58% (estimate) | sign-off, route_4 |
| Power | reported | 91.1 mW, SRAMs 75.6 mW (estimate) | sign-off, route_4 |
| SLVT share, base | at most 35% of cells | 18 cells (0.0%) | `make slvt`, route_4 |
| Starting utilization | 52% | 52.1% of the L | route_4 floorplan |
| Utilization over the L, final | reported | 54.9% (cells, taps, macros; no fill) | `make check-floorplan`, route_4 |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | sign-off, route_4 |
| Cells | about 48,000 | 57,817 synthesized, 70,119 placed (10,944 hold buffers) | sign-off, route_4 |
| Scan shift through every chain | pass | pass on the final netlist | `make scan-sim`, route_4 |
| Four-state reset simulation | no unknown control output | pass on the final netlist | `make reset-sim`, route_4 |
| Both simulations fail on damaged netlists | fail | both fail | `make dft-selftest`, route_4 |
| Clock period, ECO, setup | 1,000 ps, slack at least 0 | +11.2 ps | sign-off, eco_1 |
| Hold, ECO | slack at least 0 | +5.8 ps | sign-off, eco_1 |
| ECO limits | 5% of instances, 1% of area | 32 cells (0.05%), 0.0 um2 | sign-off goals, eco_1 |
| ECO frozen items | outline, pins, macros, grid, clock tree | unchanged, and every wire | sign-off frozen, eco_1 |
| Sustained rate, ECO | at most 2.0 cycles per key | 2.000 at 1,000 ps | sign-off, eco_1 |
| SLVT share, ECO | at most 35% of cells | 50 cells (0.1%) | `make slvt`, eco_1 |
| Power, ECO | reported | 93.3 mW (estimate) | sign-off, eco_1 |

Closed: the specification, review table, reference model, RTL, testbench with mutants and coverage, constraints of both
modes, scan, clock trees, routing to GDS, the repair after routing, the whole sign-off of the base at 1,040 ps, and the ECO
to 1,000 ps with its sign-off.
Weaknesses of that revision: the hold margin of 20 ps at global route added 5,516 hold buffers, where the routed
wires needed far fewer (runs/route_4, mended in route_5); an incremental detailed route on the routed database stalled at about 680 M1 and M2
markers, cause not found, which a later ECO round that adds buffers will meet. The resizer's own threshold swaps, with the
incremental global route open, take up the wires of the nets on the swapped cells, so the ECO applies its swaps in a
session of its own (runs/eco_1).

`make handoff` and `make eco-handoff` write one folder for each revision with the GDS, the LEF, slow and fast Liberty, the
netlist, SPEF for each corner, the functional and shift SDC and the DEF (run handoff_1, [runs/handoff_1.rst](runs/handoff_1.rst)).
The LEF obstructs only the L, so the top can route through the notch. The Liberty views include the block's clock tree but no
derates and no early clock-to-output, so with its own 5% derate the top must allow up to 50.2 ps at the inputs and 61.3 ps on
hold at the outputs at the slow corner ([doc/integration.rst](doc/integration.rst)). A placement check that goes by the LEF's
size, as OpenROAD's does, still sees the notch as taken.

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
| `make route`, `make gds`, `make handoff` | clock tree, routing and the repair after it; fill and GDS; the hand-off folder with every view and the LEF check |
| `make eco`, `make eco-gds`, `make eco-handoff` | the timing ECO to 1,000 ps on the routed database, its GDS, and its hand-off folder |
| `make handoff-ports`, `make eco-handoff-ports` | port timing of the Liberty views against the netlist and SPEF at both corners, and the written SDC read back |
| `make signoff` | the whole sign-off run of the base and of the ECO, and the project's own checks on both final databases |
| `make scan-sim`, `make reset-sim`, `make slvt` | scan shift simulation, four-state reset simulation, SLVT share |
| `make dft-selftest` | both simulations on damaged copies of the netlist, where each must fail |

A stage of the flow is redone only when the content of its inputs changes. `.ci/run` calls `make ci`.
