# Perlite-ACL

Perlite-ACL is the priority tuple-space search classifier of a DPU's virtual-switch ACL offload. It takes a 160-bit key from the
packet parser, searches up to 32 wildcard subtables in each of three probe lanes, one probe per lane per cycle, and returns the
best matching rule (hit, 15-bit rule ID, 16-bit priority) with the key's tag to the action stage. Tables are loaded and counters
read over a 32-bit AXI4-Lite port. The block is one flat level in ASAP7 with an L-shaped outline and 15 SRAM macros, to be
signed off at a 1,040 ps clock and then brought to 1,000 ps by a timing ECO on the routed database.

![routed layout of run route_8](runs/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan and results in
[doc/verification.rst](doc/verification.rst). Every run of the flow is recorded in [runs/](runs/README.rst).

## Status

Both revisions of the rebuilt design are signed off: `make signoff THREADS=8 SIGNOFF_ARGS=--record` gave SIGNOFF PASS for
the base at 1,040 ps (run route_8, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable) and for the ECO at 1,000 ps (run eco_4, 28 passed, the frozen check against the base among them), both modes at
the slow, typical and fast corners, and the project's own checks passed on both final databases. The ECO's goals were then
recomputed from route_8's counts (commit 4aa5403) and the ECO's sign-off run again with them: SIGNOFF PASS perlite_eco (28
passed), 54 cells changed of at most 3,014 and 0.005 um2 added of at most 84.61. `runs/signoff.csv` holds these runs'
figures. `signoff run --release` on the same build passed for the base at 4aa5403: SIGNOFF PASS perlite (28 passed; lock,
frozen, antenna, rebuilt, levels and faults not applicable), the record check against `runs/signoff.csv` among them; and for
the ECO: SIGNOFF PASS perlite_eco (29 passed; lock, antenna, rebuilt, levels and faults not applicable). Release 1.0 is
**not** declared and there is no tag `v1.0`: one item of the closure work stays open in `signoff/pending` (below), so the
release is not signed off.

How the run was made ([runs/route_8.rst](runs/route_8.rst)): a clone of commit 36a4860, with `build` linked to an empty
folder, built every stage up to the repair after routing at 8 threads, and stopped in the clock trim. The trim was fixed
(commits e4bf4fc and dea258f, which change no earlier stage's key), and the same command went on from the trim at dea258f.
So it is not one run of a single commit. Run route_7 ([runs/route_7.rst](runs/route_7.rst)) did build commit 44859cc
(route_6's flow) from an empty folder in one command, with every figure as in route_6 and SIGNOFF PASS for both revisions.

What changed since route_6:

- Hold repair after the tree ([runs/hold_1.rst](runs/hold_1.rst)): the inputs' minimum delay counts from a register near
  the mean clock with no reconvergence credit, and every input register clocked 20 ps or more after the mean needed hold
  delay. Cells on failing hold paths now first take a slower threshold while setup keeps 30 ps (909 cells), and the
  buffering after the tree may use the kit's HB delay cells. Hold buffers fell from 2,366 to 1,015.
- Clock trim: a leaf with no threshold left passes its swap to the branch buffer above it. In route_8, lane 0's back end
  came out up to 54.9 ps after the mean; seven leaves and one branch buffer went to SLVT, and sign-off's worst port
  register is 44.2 ps from the mean.

| Figure | route_5 / eco_2 | route_6 / eco_3 | route_8 / eco_4 |
|---|---|---|---|
| Hold buffers (scan, register, port, SRAM) | 2,353 (112, 1,194, 1,047, 0) | 2,366 (113, 1,122, 1,131, 0) | 1,015 (92, 622, 301, 0) |
| Cells slowed to RVT for hold after the tree | none | none | 909 |
| Placed cells, cell area | 61,638, 8,534.1 um2 | 61,642, 8,533.8 um2 | 60,291, 8,462.0 um2 |
| `clk` latency and skew, slow (sign-off) | 470.5 ps, 106.2 ps (flow) | 472.4 ps, 78.0 ps | 470.5 ps, 81.7 ps |
| Registers at ports, worst offset from the mean (sign-off) | 57.8 ps (fail) | 44.6 ps | 44.2 ps |
| Detailed route | 4,136 s, 0 markers | 5,361 s, 0 markers, then 5,083 s for the second route | 2,704 s, 0 markers, then 2,778 s for the second route |
| Base setup / hold at 1,040 ps (sign-off) | +7.7 / +1.1 ps | +3.6 / +5.9 ps | +3.6 / +5.1 ps |
| ECO at 1,000 ps (sign-off) | 47 swaps, +10.3 / +1.1 ps (flow) | 77 swaps, +10.0 / +5.9 ps | 54 swaps, +10.1 / +5.1 ps |
| Power, IR drop, base / ECO (estimates) | 91.1 mW, 1.57% | 91.1 / 93.3 mW, 1.59 / 1.65% | 90.9 / 93.1 mW, 1.58% / 1.64% |
| Sign-off | FAIL on port skew | PASS, both | PASS, both |

Route_6's and route_8's detailed routes ran on different machines of the same kind; route_7 took 2,393 s for route_6's
flow on route_8's machine.

Open (`signoff/pending`):

- incremental-reroute: no detailed route of a few changed nets on the routed database has ended without markers
  (runs reroute_1, reroute_2, route_6); the cause of the stored-wire markers that the clock rules do not explain, and of a
  pin that loses its access point on every such reroute, was not found. The flow routes the whole block again instead,
  which cost 46 min in route_8 whenever a repair after routing or an ECO round needs more than threshold swaps. Not
  worked on in route_8: a check of the stored wires by the router's own checker needed more memory than was free beside
  the rebuild and was stopped by the system.

The hold-buffers row is removed: 1,015 hold buffers are under the aim of 2,000. The 909 cells slowed after the tree are
not counted as hold buffers; the final database holds 273 RVT buffers that are not hold buffers, against 10 in route_6
([runs/cells_3.rst](runs/cells_3.rst)).

The hand-off folders of both revisions were written from route_8's and eco_4's databases (run handoff_3,
[runs/handoff_3.rst](runs/handoff_3.rst)): every view present, each Liberty view written in a session with only its own
corner loaded, the LEF obstructs only the L, and the Liberty views were read back against the netlist and SPEF;
[doc/integration.rst](doc/integration.rst) gives their figures and what the top must add (with its own 5% derate, up to
47.6 ps at the inputs and 55.7 ps on the outputs' early arrival at the slow corner).

Weaknesses: the trim mends the late chain heads' clock, not their cause, and its search counts 8,598 registers on port
paths where sign-off counts 1,533, so it trims more than the bar needs; why lane 0's back end was clocked later in route_8
than in route_7 was not traced; on the final wires the SRAM clock offset at the fast corner runs from 66.9 to 104.1 ps, outside
the 70 to 90 ps that the tree stage sets on its estimate, though no SRAM input needs a hold buffer; the ECO's swaps-only round has no hold repair of its own;
the HB delay cells take about 115 ps at the slow corner and are kept to the repair after the tree; 24 of 28,381
equivalence points rest on random cycles; five mutants survive for stated reasons (in route_8's runs the way SRAM enable's
mutant survived rather than being set aside, as doc/verification.rst describes) ([doc/verification.rst](doc/verification.rst)).

The figures below come from the sign-off run at commit dea258f (runs route_8 and eco_4) unless the row names another
source. Figures that involve the SRAMs rest on their typical-only views and are estimates. The RTL is frozen (since
commit fa677da, see the specification), and the outline is fixed: a die of 292.356 x 225.180 um (65,832.7 um2) with its
north-east quarter (145.098 x 111.780 um) notched out, 49,613.7 um2 of L.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench | all runs pass | every run passes, and on both netlists | sign-off, route_8 |
| Sustained rate | at most 2.0 cycles per key | 2.000 at 1,040 ps | sign-off, route_8 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, route_8 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 (90%) | sign-off, route_8 |
| Equivalence and RTL match | proved | pass (24 of 28,381 points by random cycles) | sign-off, route_8 |
| Clock period, base, setup | 1,040 ps, slack at least 0 | +3.6 ps | sign-off, route_8 |
| Hold | slack at least 0 | +5.1 ps | sign-off, route_8 |
| Slew, capacitance | Liberty's and the SDC's limits | no pin over | sign-off, route_8 |
| Registers at ports | 5% of the period from their mean | 44.2 ps of 52 ps (ECO: of 50 ps) | sign-off, route_8, eco_4 |
| Clock skew, latency, slew | clock slew at most 60 ps | 81.7 ps, 470.5 ps, 32.2 ps | sign-off, route_8 |
| SRAM input hold | met with no buffer | 0 buffers (offset 66.9 to 104.1 ps, fast) | `make final-clock-report`, route_8 |
| Detailed routing | no marker | 0 | sign-off, route_8 |
| DRC, LVS | no class beyond a stock block's | pass | sign-off, route_8 |
| Static IR drop | 3% per rail | 1.58% (estimate) | sign-off, route_8 |
| Power | reported | 90.9 mW, SRAMs 75.6 mW (estimate) | sign-off, route_8 |
| Cells | about 48,000 | 57,817 synthesized, 60,291 placed (1,015 hold buffers) | sign-off, route_8 |
| Scan shift through every chain | pass | pass on both final netlists | `make scan-sim`, route_8, eco_4 |
| Four-state reset simulation | no unknown control output | pass on both final netlists | `make reset-sim`, route_8, eco_4 |
| Both simulations fail on damaged netlists | fail | both fail | `make dft-selftest`, route_8 |
| Clock period, ECO, setup | 1,000 ps, slack at least 0 | +10.1 ps | sign-off, eco_4 |
| Hold, ECO | slack at least 0 | +5.1 ps | sign-off, eco_4 |
| ECO limits | 5% of instances, 1% of area | 54 cells (0.09%), +0.005 um2 (from route_8's area) | sign-off goals, eco_4 |
| ECO frozen items | outline, pins, macros, grid, clock tree | pass | sign-off frozen, eco_4 |
| Sustained rate, ECO | at most 2.0 cycles per key | 2.000 at 1,000 ps | sign-off, eco_4 |
| Power, IR drop, ECO | reported, 3% | 93.1 mW, 1.64% (estimates) | sign-off, eco_4 |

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
| `make route`, `make gds`, `make handoff` | clock tree, routing, the repair after it (with a second full route when it needs more than threshold swaps) and the clock trim; fill and GDS; the hand-off folder with every view and the LEF check |
| `make eco`, `make eco-gds`, `make eco-handoff` | the timing ECO to 1,000 ps on the routed database, its GDS, and its hand-off folder |
| `make handoff-ports`, `make eco-handoff-ports` | port timing of the Liberty views against the netlist and SPEF at both corners, and the written SDC read back |
| `make signoff` | the whole sign-off run of the base and of the ECO, and the project's own checks on both final databases |
| `make scan-sim`, `make reset-sim`, `make slvt` | scan shift simulation, four-state reset simulation, SLVT share |
| `make dft-selftest` | both simulations on damaged copies of the netlist, where each must fail |

A stage of the flow is redone only when the content of its inputs changes. `.ci/run` calls `make ci`.

To rebuild both revisions and their views from a checkout: link `build` to an empty folder outside the checkout, then run
`make signoff THREADS=8` (every stage of the base, the ECO, both GDS files, both sign-off runs and the own checks; about
2 h 30 min at 8 threads on route_8's machine when the repair after routing needs the second route, and 48 GB of memory is
enough for the detailed route's 29 GB), then `make handoff eco-handoff handoff-ports eco-handoff-ports THREADS=8`. Runs repeat exactly only at the
same thread count.
