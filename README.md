# Perlite-ACL

Perlite-ACL is the priority tuple-space search classifier of a DPU's virtual-switch ACL offload. It takes a 160-bit key from the
packet parser, searches up to 32 wildcard subtables in each of three probe lanes, one probe per lane per cycle, and returns the
best matching rule (hit, 15-bit rule ID, 16-bit priority) with the key's tag to the action stage. Tables are loaded and counters
read over a 32-bit AXI4-Lite port. The block is one flat level in ASAP7 with an L-shaped outline and 15 SRAM macros, to be
signed off at a 1,040 ps clock and then brought to 1,000 ps by a timing ECO on the routed database.

![routed layout of run route_6](runs/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan and results in
[doc/verification.rst](doc/verification.rst). Every run of the flow is recorded in [runs/](runs/README.rst).

## Status

Both revisions of the rebuilt design are signed off: `make signoff THREADS=8 SIGNOFF_ARGS=--record` at commit 610c668 gave
SIGNOFF PASS for the base at 1,040 ps (run route_6, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and
record not applicable) and for the ECO at 1,000 ps (run eco_3, 28 passed, the frozen check against the base among them;
lock, antenna, rebuilt, levels, faults and record not applicable), both modes at the slow, typical and fast corners, and
the project's own checks passed on both final databases. `runs/signoff.csv` holds that run's figures, and
`signoff run --release` passed on both (below). Release 1.0 is **not** declared and there is no tag `v1.0`: two items of
the closure work stay open in `signoff/pending` (below), so the release is not signed off, and the build was not one run
of a single commit from an empty build folder.

How the run was made ([runs/route_6.rst](runs/route_6.rst)): a clone of commit a82052c, with `build` linked to an empty
folder, built every stage up to the detailed route at 8 threads. The clone was then moved forward to each later commit;
those commits change only the stages after the detailed route (the repair after routing, a new clock trim stage) and the
pending list, and every earlier stage key stayed equal, so make rebuilt only the stages whose inputs changed. It is not a
rebuild of commit 610c668 from an empty folder in one run.

What changed since route_5:

- Repair after routing: when it needs more than threshold swaps (in route_6, one hold buffer at a scan-chain head), the
  whole block is routed again from its guides with the main route's settings (1 h 25 min at 8 threads, no marker), and a
  second repair on the new route may only swap thresholds (it swapped one cell). A route of the changed nets alone on the
  routed database never converged, so the flow does not use it.
- Clock trim: the scan restitch puts the latest clock leaf first in each chain, so a chain's first register, whose scan
  input comes from a port, was the latest port register: 52.4 ps after the mean at the slow corner, over the ECO's bar of
  50 ps and the base's 52 ps (sign-off of route_6 before the trim). A stage now swaps the clock driver of any port register
  more than 45 ps from the mean to another threshold; 7 leaf buffers went from LVT to SLVT, and the worst port register is
  44.6 ps from the mean.

| Figure | route_4 / eco_1 | route_5 / eco_2 | route_6 / eco_3 |
|---|---|---|---|
| Hold buffers (scan, register, port, SRAM) | 10,944 | 2,353 (112, 1,194, 1,047, 0) | 2,366 (113, 1,122, 1,131, 0) |
| Placed cells, cell area | 70,119, 9,145.1 um2 | 61,638, 8,534.1 um2 | 61,642, 8,533.8 um2 |
| `clk` insertion and skew, slow, final extracted wires | 582.7 ps, 107.3 ps | 470.5 ps, 106.2 ps | 470.0 ps, 78.0 ps |
| SRAM offset, fast / slow, final wires; SRAM input hold buffers | 74 to 96 / 123 to 186 ps; 0 | 65.4 to 99.8 / 92.3 to 187.1 ps; 0 | 64.6 to 91.5 / 95.2 to 182.4 ps; 0 |
| Registers at ports, worst offset from the mean (sign-off) | 32.2 ps | 57.8 ps (fail) | 44.6 ps |
| Detailed route | 4,580 s, 0 markers | 4,136 s, 0 markers | 5,361 s, 0 markers, then 5,083 s for the second route |
| Base setup / hold at 1,040 ps (sign-off) | +18.1 / +5.8 ps | +7.7 / +1.1 ps | +3.6 / +5.9 ps |
| ECO at 1,000 ps (sign-off) | 32 swaps, +11.2 / +5.8 ps | 47 swaps, +10.3 / +1.1 ps (flow) | 77 swaps, +10.0 / +5.9 ps |
| Power, IR drop, base / ECO (estimates) | 91.1 / 93.3 mW, 1.58% | 91.1 mW, 1.57% | 91.1 / 93.3 mW, 1.59 / 1.65% |
| Sign-off | PASS, both | FAIL on port skew | PASS, both |

Open (`signoff/pending`):

- incremental-reroute: no detailed route of a few changed nets on the routed database has ended without markers
  (runs reroute_1, reroute_2, route_6); the cause of the stored-wire markers that the clock rules do not explain, and of a
  pin that loses its access point on every such reroute, was not found. The flow routes the whole block again instead,
  which costs about 1 h 25 min whenever a repair after routing or an ECO round needs more than threshold swaps.
- hold-buffers: 2,366 hold buffers, over the aim of 2,000 (1,131 at the key and AXI inputs, whose minimum input delay of 0
  counts from the registers' mean clock; 906 on SRAM read paths at the slow corner; 113 on scan paths).

The hand-off folders of both revisions were written from these databases (run handoff_2,
[runs/handoff_2.rst](runs/handoff_2.rst)): every view present, the LEF obstructs only the L, and the Liberty views were
read back against the netlist and SPEF; [doc/integration.rst](doc/integration.rst) gives their figures and what the top
must add (with its own 5% derate, up to 52.6 ps at the inputs and 55.9 ps on the outputs' early arrival at the slow corner).
`signoff run --release` on the same build (run route_6, commit 610c668) passed for both: SIGNOFF PASS perlite (28 passed;
lock, frozen, antenna, rebuilt, levels and faults not applicable) and SIGNOFF PASS perlite_eco (29 passed; lock, antenna,
rebuilt, levels and faults not applicable), the record check against `runs/signoff.csv` among them.

Weaknesses: the trim mends the late chain heads' clock, not their cause (a restitch that starts each chain near the mean
clock was not tried, because it changes every stage from the tree on); the SRAM clock offset at the fast corner is 64.6 ps
at its lowest, under the 70 ps that the specification plans, though no SRAM input needs a hold buffer; the ECO's swaps-only
round has no hold repair of its own; the ECO's goals in `signoff/perlite_eco.toml` were computed from route_5's counts
(3,081 cells, 85.34 um2), one cell tighter than route_6's would give ([runs/eco_3.rst](runs/eco_3.rst)); 24 of 28,381 equivalence points rest on random cycles; five mutants survive for
stated reasons ([doc/verification.rst](doc/verification.rst)).

The figures below come from the sign-off run at commit 610c668 (runs route_6 and eco_3) unless the row names another
source. Figures that involve the SRAMs rest on their typical-only views and are estimates. The RTL is frozen (since
commit fa677da, see the specification), and the outline is fixed: a die of 292.356 x 225.180 um (65,832.7 um2) with its
north-east quarter (145.098 x 111.780 um) notched out, 49,613.7 um2 of L.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench | all runs pass | every run passes, and on both netlists | sign-off, route_6 |
| Sustained rate | at most 2.0 cycles per key | 2.000 at 1,040 ps | sign-off, route_6 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, route_6 |
| Mutants | 26 of 30, 14 of 20 in control | 90% and 90% | sign-off, route_6 |
| Equivalence and RTL match | proved | pass (24 of 28,381 points by random cycles) | sign-off, route_6 |
| Clock period, base, setup | 1,040 ps, slack at least 0 | +3.6 ps | sign-off, route_6 |
| Hold | slack at least 0 | +5.9 ps | sign-off, route_6 |
| Slew, capacitance | Liberty's and the SDC's limits | no pin over | sign-off, route_6 |
| Registers at ports | 5% of the period from their mean | 44.6 ps of 52 ps (ECO: of 50 ps) | sign-off, route_6, eco_3 |
| Clock skew, latency, slew | clock slew at most 60 ps | 78.0 ps, 472.4 ps, 32.0 ps | sign-off, route_6 |
| SRAM input hold | met with no buffer | 0 buffers (offset 64.6 to 91.5 ps, fast) | `make final-clock-report`, route_6 |
| Detailed routing | no marker | 0 | sign-off, route_6 |
| DRC, LVS | no class beyond a stock block's | pass | sign-off, route_6 |
| Static IR drop | 3% per rail | 1.59% (estimate) | sign-off, route_6 |
| Power | reported | 91.1 mW, SRAMs 75.6 mW (estimate) | sign-off, route_6 |
| Cells | about 48,000 | 57,817 synthesized, 61,642 placed (2,366 hold buffers) | sign-off, route_6 |
| Scan shift through every chain | pass | pass on both final netlists | `make scan-sim`, route_6, eco_3 |
| Four-state reset simulation | no unknown control output | pass on both final netlists | `make reset-sim`, route_6, eco_3 |
| Both simulations fail on damaged netlists | fail | both fail | `make dft-selftest`, route_6 |
| Clock period, ECO, setup | 1,000 ps, slack at least 0 | +10.0 ps | sign-off, eco_3 |
| Hold, ECO | slack at least 0 | +5.9 ps | sign-off, eco_3 |
| ECO limits | 5% of instances, 1% of area | 77 cells (0.12%), -0.26 um2 | sign-off goals, eco_3 |
| ECO frozen items | outline, pins, macros, grid, clock tree | pass | sign-off frozen, eco_3 |
| Sustained rate, ECO | at most 2.0 cycles per key | 2.000 at 1,000 ps | sign-off, eco_3 |
| Power, IR drop, ECO | reported, 3% | 93.3 mW, 1.65% (estimates) | sign-off, eco_3 |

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
4 h at 8 threads when the repair after routing needs the second route, and 48 GB of memory is enough for the detailed
route's 29 GB), then `make handoff eco-handoff handoff-ports eco-handoff-ports THREADS=8`. Runs repeat exactly only at the
same thread count.
