# Perlite-ACL

Perlite-ACL is the priority tuple-space search classifier of a DPU's virtual-switch ACL offload. It takes a 160-bit key from the
packet parser, searches up to 32 wildcard subtables in each of three probe lanes, one probe per lane per cycle, and returns the
best matching rule (hit, 15-bit rule ID, 16-bit priority) with the key's tag to the action stage. Tables are loaded and counters
read over a 32-bit AXI4-Lite port. The block is one flat level in ASAP7 with an L-shaped outline and 15 SRAM macros, to be
signed off at a 1,040 ps clock and then brought to 1,000 ps by a timing ECO on the routed database. Revision 1.1 adds a clear
of the statistics counters, made as a functional ECO on release 1.0's routed database. A four-lane part with 20 SRAMs has
its base closed and signed off and its timing ECO made; its release, 2.0, is not made yet.

![routed layout of run route_9](runs/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan and results in
[doc/verification.rst](doc/verification.rst). Every run of the flow is recorded in [runs/](runs/README.rst).

## Releases

| Release | Commit | Revisions | State |
|---|---|---|---|
| 1.0 | 5610eac (built from bfe620f, runs route_9 and eco_5) | base at 1,040 ps, timing ECO at 1,000 ps | SIGNOFF PASS for both |
| 1.1 | 59bcb5f (built from b12e8ba, release runs at 59904bd, runs clear_1, eco_6 and release_1_1) | base at 1,040 ps and timing ECO at 1,000 ps, both on release 1.0's routed base | SIGNOFF PASS and `--release` PASS for both; signed off in full at commit e654b3b, once the LEF comparison held the frozen parts of the abstract (run release_1_1's hand-off folders) |
| 1.2 | not made yet | the AXI ready mend on the 1.1 base and its timing ECO | RTL and bench made; layout not made |
| 2.0 | not made yet | four-lane part `perlite4`: base at 1,040 ps, timing ECO at 1,000 ps | base SIGNOFF PASS from the build of commit b0c7ae5 (run route_4b); ECO made (run eco_4b); clean build and release runs open |

A release is named by its commit, since a tag may not travel with the repository.

## Four-lane part

`perlite4` is a second part for pipelines with larger rule sets: revision 1.1's function, ports, clocks, modes and targets at
four lanes, 2,048 rules in 20 SRAMs, on an outline of its own (333.288 x 256.500 um die box, notch 165.564 x 127.440 um of
the core), with `ID` reading `0x5041_0204`. It is a new part, not a drop-in for release 1.x. Its RTL, bench, flow, hand-off
and ECO changes are patches and settings in `perlite4/`, built in a tree of their own (`make perlite4-sources`,
`build/perlite4/`, databases in `build/flow4/`). [doc/spec.rst](doc/spec.rst) gives its size, outline, floorplan, clock
plan and margins, and [doc/integration.rst](doc/integration.rst) what a top must know of it. Releases 1.0 and 1.1 are
unchanged: `make release-keys` in CI shows every stage key of both equal to the committed values.

State as built from commit b0c7ae5 (the part's flow files; later commits change records, the ECO's goals and documents): the base is closed at 1,040 ps and signed off (run route_4b, SIGNOFF PASS, 28 checks passed),
and the timing ECO to 1,000 ps is made by 5 threshold swaps (run eco_4b), whose sign-off run had passed 21 checks, frozen, slack at 1,000 ps and clocks among them, with drc, ir, mutants, routing, goals and record not finished when this commit was made (no verdict yet); the flow's own extraction gives it +14.2 ps of setup and +4.9 ps of hold. The hand-off folders of both
revisions are written and pass their checks (run handoff_4b). These runs were made stage by stage in one build folder
while the flow was changed, and are not the release build.

Release 2.0 is not made yet. It is one clean `make signoff THREADS=8` from a clean clone with `build` linked to an empty
folder (about 3 h 45 min, since the repair after routing needs the second whole route), then `signoff run
signoff/perlite4.toml --release` and `signoff run signoff/perlite4_eco.toml --release`, each with its own `--out`. The
README will then name it by its commit.

| Target | Limit | Base (1,040 ps) | ECO (1,000 ps) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 passed | no verdict yet: 21 checks passed, 6 not finished | sign-off, route_4b, eco_4b |
| Bench at four lanes, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 11 runs pass; 100% lines and branches; 28 of 30, 18 of 20 | the same RTL | sign-off, route_4b |
| Sustained rate | at most 2.0 cycles per key | 2.0 | bench passed at 1,000 ps | sign-off |
| Setup, both modes, every corner | slack at least 0 | +19.2 ps | sign-off slack check passed; +14.2 ps on the flow's extraction | sign-off |
| Hold, both modes | at least +3 ps for the ECO | +4.9 ps (slow corner), +6.1 ps (fast) | +4.9 ps (the flow's extraction) | sign-off |
| `rst_n` paths at 1,040 ps, slow corner | at least +38 ps | +83.4 ps | | clock trim, route_4b |
| Port-register skew | 45 ps in the base, 50 ps in the ECO | 38.4 ps | sign-off clocks check passed (tree frozen) | sign-off |
| SRAM clock offset, fast corner | 70 to 90 ps | 69.4 to 89.6 ps (open) | unchanged | clock trim, route_4b |
| SRAM inputs with a hold buffer | none | none | none | `make perlite4-own-checks` |
| Routing, DRC, LVS, equivalence, gate level | pass | pass, 0 router markers | LVS, equivalence, gate level passed; routing and DRC not finished | sign-off |
| Die area (goal) | 85,488 to 85,489 um2 | 85,488.4 um2 | the same | sign-off goals |
| Cells changed, area added by the ECO | 5% of 80,313 (4,015); 1% of 10,946.1 um2 (109.46) | | 5 swaps, no cell added or moved (the stage's own count) | sign-off goals |
| SLVT share | at most 35% | 0.2% (126 cells) | 0.2% (131 cells) | `make slvt` |
| Static IR drop | at most 3% per rail | 1.21% VDD, 1.15% VSS (estimates) | not yet judged | sign-off |
| Power, sustained workload | reported | 119.8 mW (estimate) | power check passed, figure not yet read | sign-off |
| Own checks: scan shift, reset simulation and their self-test, SLVT share, cell report and its self-test, clock report, floorplan and chains | pass | pass | not run | `make perlite4-own-checks`, route_4b |
| Cells | at most 96,000 | 80,313 placed, 10,946.1 um2 (73,737 synthesized) | the same count | sign-off |
| Clock `clk`, slow corner | reported | insertion 485.7 ps, skew 74.4 ps | unchanged | sign-off |
| Hand-off views named `perlite4`, LEF of the ECO equal to the base's | pass | pass | pass | handoff_4b |

Closed for the part, with records in [runs/route_4b.rst](runs/route_4b.rst), [runs/eco_4b.rst](runs/eco_4b.rst) and
[runs/handoff_4b.rst](runs/handoff_4b.rst): the sorted lists' early clock gates (the tree stage now gives early gates delay
buffers, and `clk` skew fell from 95.7 to 74.4 ps), the port-register skew with the trim's stop at 45 ps back, the M4
marker (the stacked descriptor macros keep the rest macros' gap), the reset (hold repair leaves the `rst_n` tree alone, and
the reset paths keep +83.4 ps), hold of at least +3 ps, the cell report, which now counts kinds from what cells do, the ECO
reach timed before sign-off, the timing ECO to 1,000 ps, the hand-off folders of both revisions with the name check, the
settings' comments, the two one-cycle faults of the extra mutant draws (now caught by timed streams), and CI at the scan
stitch.

Open for the part:

- Release 2.0 itself: the clean build and the release runs above.
- The SRAM clock offset on the final wires is 69.4 to 89.6 ps at the fast corner, 0.6 ps under the plan's 70 ps for one
  SRAM of lane 3's way group (`signoff/pending`). The group's SRAMs spread over more than the 20 ps window once its leaves
  reach the ends of their thresholds, and its trunk does not turn back; the SRAM input hold check of the own clock report
  passes (no SRAM input needs a buffer).
- The clock trim's climb swapped buffers high in the register tree, up to its root, to bring lane 0's back end in; a swap
  there moves every register alike and brought a key ingress register 16 ps earlier, which the trim's own hold swaps then
  mended. Why lane 0's back end comes 52 ps late on the routed wires was not traced, as in the three-lane part.
- The repair after routing needs the second whole route (71 minutes, 34 GB) for one scan link's hold and one reset net's
  slew; the hold repair before routing kept 18 ps, and the extraction still read 19.6 ps less on that link.
- The databases of `cts_repair`, `global_route` and `detail_route` in this build were kept when `flow/repair_hold.tcl`
  changed, by rewriting their keys by hand, because the change touched only a procedure that those stages do not call. The
  release build runs every stage from an empty folder.
- CI took 20 min 17 s at 8 threads (a clean clone of commit 54c0312, empty HOME) beside a detailed route at 8 threads on
  the same 15 cores, so its time on an idle machine, which the 20-minute aim is about, was not measured.
- The cell report's hold-buffer rule counts 7 more on release 1.0's final database than the name rule did (1,022 against
  1,015): buffers that the repair after the tree slowed to RVT.
- In the bench's timing model two points that the specification leaves open are taken both ways, and a stream whose
  cycles differ between the readings is drawn again, so those cases are not tested ([doc/verification.rst](doc/verification.rst)).
- Mutant survivors are reasoned equivalent, not proved.

To build it: `make signoff THREADS=8` builds both revisions, their hand-off folders and checks, and signs both off, one
sign-off run after the other. By stages: `make perlite4-place THREADS=8` (about 4 minutes after synthesis), `make
perlite4-gds THREADS=8` (clock tree to GDS, about 2 h 30 min with the second route, 34 GB at each detailed route), `make
perlite4-eco-reach`, `make perlite4-eco-gds THREADS=8`, `make perlite4-handoff perlite4-eco-handoff`, then `make
perlite4-signoff` and `signoff run signoff/perlite4_eco.toml`.

## Revision 1.2

Revision 1.2 is revision 1.1 with the AXI readies mended at a core reset: `s_axi_awready`, `s_axi_wready` and
`s_axi_arready` drop at the first `aclk` edge at which `rst_n` is low or the core reset's hold flag is set, where revision
1.1 waited for the flag alone and so stayed high one `aclk` cycle into a reset that starts on an `aclk` edge
([doc/spec.rst](doc/spec.rst), Core reset; [doc/integration.rst](doc/integration.rst), Revision 1.2). The RTL change is
`eco/rev1_2_rtl.patch` and the bench's is `eco/rev1_2_bench.patch`, applied after revision 1.1's patches to copies in
`build/rev1_2/` (`make rev1_2-sources`). The four-lane part carries the same mend.

The bench's new run `reset_ready` and its readies check in every run fail on revision 1.1's RTL and pass on 1.2's (`make
reset-ready-selftest`, in CI), and `make bench-1.2` passes all twelve runs.

The layout of revision 1.2 is not made yet. It is planned as the mend's three AND gates, each fed by the nearest buffered
`rst_n`, at the ready flops' D pins on revision 1.1's routed base (`flow/ready_edit.tcl`), then the held route, threshold
repair and finish that revision 1.1's clear used, the timing ECO to 1,000 ps again, and both sign-off runs with the own checks
(`eco/rev1_2.mk`, `make signoff-1.2`; configurations `signoff/perlite12.toml` and `signoff/perlite12_eco.toml`, frozen
against the 1.1 base and the 1.2 base). Only the point edits have been run, as a trial on release 1.0's global-route
database (run ready_0): 3 gates, 7 nets opened, no start cell moved, and `equiv` proved the edited netlist equal to the
synthesis of release 1.0's RTL with the mend (6 of 6) and failed on the unedited one. The route, repair, ECO, sign-off and
hand-off of revision 1.2 wait for a build of revision 1.1's databases (about 3 h 15 min from an empty folder) and are
open.

Open in revision 1.2 and the four-lane part:

- The AXI port still takes a transfer offered at the first `aclk` edge at or after a core reset's first `clk` edge (it
  ends in SLVERR with no effect), one edge short of the requirement that no port accepts a transfer in reset, because under
  the 50% output budget the ready for that edge is settled at the `clk` edge before it.
- The layout of revision 1.2, above.

## Revision 1.1

Opcode 3 of `COMMAND` clears every statistics counter while the block classifies traffic, and the `ID` register's revision
field reads 2 ([doc/interface.rst](doc/interface.rst), [doc/spec.rst](doc/spec.rst)). Release 1.0's RTL, bench and flow
stay as they are. The RTL and bench changes are patches in `eco/` that make applies to copies in `build/rev1_1/`, and the
layout is made by point edits on release 1.0's final database (`flow/clear_edit.tcl`), then routed, repaired by threshold
swaps and filled by the stages `clear_route`, `clear_repair` and `clear_finish`, after which the timing ECO stage of release 1.0
runs again on the 1.1 base. The records are [runs/clear_1.rst](runs/clear_1.rst) (the functional ECO),
[runs/eco_6.rst](runs/eco_6.rst) (the 1.1 timing ECO round) and [runs/release_1_1.rst](runs/release_1_1.rst) (the release run).

Release 1.1 is commit 59bcb5f. Since commit b12e8ba the commits change only hand-off checks, `signoff/pending` and
records, and no input of any stage's key. Release 1.1 is signed off in full since commit e654b3b: the LEF comparison now
holds the frozen parts of the abstract and reports the implant layers, and on run release_1_1's hand-off folders it passes
for both revisions, so `signoff/pending` is empty and removed. It was built from an empty folder in one `make signoff THREADS=8` (now `make signoff-1.1`) of a clean clone of commit b12e8ba (run
release_1_1, 3 h 32 min), which builds release 1.0's base from synthesis as the ECO's start and then both 1.1 revisions.
Release 1.0's final DEF files came out equal to route_9's and eco_5's (`make check-release-1.0`), and the 1.1 final DEF
files equal run clear_1's, so clear_1's figures stand for this build. At commit 59904bd on the same build (no stage's key
changed), `signoff run --release` passed for both 1.1 configurations and the four hand-off folders were written.

| Target | Limit | 1.1 base (1,040 ps) | 1.1 ECO (1,000 ps) |
|---|---|---|---|
| Sign-off, `make signoff` (now `make signoff-1.1`) | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed |
| `signoff run --release` | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed |
| Setup, both modes, every corner | slack at least 0 | +5.9 ps | +10.3 ps |
| Hold | slack at least 0 | +0.6 ps (+0.57) | +0.6 ps (+0.57) |
| Cells changed | 2% of 60,291 (1,205); ECO 5% of 60,625 (3,031) | 338 | 48 |
| Cell area added | 1% (84.6 um2); ECO 1% (84.92 um2) | 30.86 um2 | 0.006 um2 |
| SLVT share | at most 35% | 0.1% (75 cells) | 0.2% (123 cells) |
| Frozen items | ports, pins, pin order, outline, clock tree, placement, M8, M9, V7, V8 | pass against 1.0's base | pass against the 1.1 base |
| Equivalence, RTL match | proved | `equiv` 6 of 6 against the synthesis of the patched RTL, every point proved; `rtl` 24 of 28,381 points by random cycles | the same |
| Bench on RTL and both netlists | all runs pass | 11 runs pass; `gatesim` 22 of 22 | `gatesim` 22 of 22 |
| Sustained rate | at most 2.0 cycles per key | 2.0 | 2.0 |
| Coverage, mutants (1.1 RTL) | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 19 of 20 | the same |
| Power (estimate) | reported | 90.9 mW | 93.1 mW |
| Own checks: scan shift, reset simulation, floorplan and chains | pass | pass (and the damaged-netlist self-test fails as it must) | pass |
| Cells, cell area (own cell report, no fill) | reported | 60,625 cells, 8,492.8 um2 | 60,625 cells |
| LEF equal to release 1.0's in header, pins, pin order and every layer but the implants | equal | equal (implant layers reported: 19/25, 15/16, 1/7 shapes differ) | equal (64/63, 17/18, 22/23) |
| Liberty port timing against 1.0's | compared | worst port of each group within 4.1 ps | `rst_n` hold 15.1 ps tighter |

Figures from run release_1_1 (which equal clear_1's); power rests on the SRAMs' typical-only views.

Closed in revision 1.1: the counter clear in RTL, bench and model; the point edits on release 1.0's routed database with no
start cell moved; the route (the held route ended with 2 markers at new cells' pins, so the whole block was routed again
from its guides, with no marker); the repair by 5 threshold swaps; sign-off of both revisions within the ECO targets and
requirement 8; the hand-off folders of both revisions with every view; the Liberty port timing against release 1.0's
([doc/integration.rst](doc/integration.rst)); the clean build and the release runs; the LEF comparison against release
1.0's (`make check-lef-1.1`), which passes with the implant layers reported.

Open in revision 1.1:

- Hold is +0.57 ps in both 1.1 revisions (the `ID` term's path), with no margin.
- The held route cannot reach a new cell's pins under held wires, so the clear needed the whole block's route (about 42 minutes in run release_1_1).
- The bench cannot check a clear and a counter event in one cycle, which the ports cannot tell from a clear one edge later
  (the row is exercised, and `equiv` and `rtl` prove the layout equal to the patched RTL, but no test checks the RTL's
  choice against the specification); `PROBESn` after a clear in full traffic is checked within bounds, not exactly.
- The reset gating of the clear decode sits on the whole clear tree, so the reset's path runs through it; gating only
  bit 0's term would take the tree off that path (not made, since it needs another whole route).
- In the 1.1 ECO's Liberty view the top's hold check on `rst_n` is 15.1 ps tighter than with release 1.0's ECO view.

To rebuild release 1.1 and its views from a checkout: link `build` to an empty folder outside the checkout, then run
`make signoff-1.1 THREADS=8` (release 1.0's base, both 1.1 revisions, both sign-off runs and the own checks; 3 h 32 min in run
release_1_1, 29 GB of memory at the detailed routes), `make eco-gds check-release-1.0 THREADS=8` (release 1.0's ECO and
the DEF comparison), `make handoff eco-handoff handoff-1.1 eco-handoff-1.1 THREADS=4`, then `make handoff-ports-1.1` and
`make check-lef-1.1`, and `signoff run signoff/perlite11.toml --release` and `signoff run signoff/perlite11_eco.toml
--release`, each with an `--out` of its own. `make signoff-1.0` signs off release 1.0 on the same build.

## Release 1.0

Release 1.0 is commit 5610eac (tagged `v1.0` where the tag travelled): the base signed off at 1,040 ps and its timing ECO at 1,000 ps, with their hand-off folders. Both revisions were built from a clean clone of commit bfe620f, with `build` linked to an empty folder, in
one `make signoff THREADS=8 SIGNOFF_ARGS=--record` (now `make signoff-1.0`; [runs/route_9.rst](runs/route_9.rst)): SIGNOFF PASS for the base at
1,040 ps (run route_9, 27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable) and for the ECO at 1,000 ps (run eco_5, 28 passed, the frozen check against the base
among them), both modes at the slow, typical and fast corners, and the project's own checks passed on both final
databases. `runs/signoff.csv` holds the run's figures. `signoff run --release` on the same build passed for both:
SIGNOFF PASS perlite (28 passed; lock, frozen, antenna, rebuilt, levels and faults not applicable), the record check against `runs/signoff.csv` among them, and SIGNOFF PASS perlite_eco (29 passed; lock, antenna, rebuilt, levels and faults not applicable). `signoff lock`: LOCK PASS. The commits after bfe620f change no input of any stage's key (`make eco` at
the tagged commit on that build folder ran no stage).

What changed since route_8:

- Route_9 builds route_8's flow in one command of one commit (route_8 was built in two parts: 36a4860 up to the repair
  after routing, dea258f from the clock trim on). Every stage repeated route_8: the final DEF files of both revisions equal route_8's and eco_4's byte for byte, and the run wrote `runs/signoff.csv` again with the same figures, so the figures of runs route_8, eco_4 and cells_3 stand for this build.
- A detailed route of opened nets on the routed database that holds every standing net as it stands (`make
  reroute-check`, `flow/route_held.tcl`, [runs/reroute_3.rst](runs/reroute_3.rst)). Each standing net is made a special
  net for the route, with its stored segments, vias and patches as fixed wires, so the router routes the opened nets alone
  and cannot meet the markers that it finds in its own stored wires (runs reroute_1 and reroute_2). The router does not
  keep corner spacing from special wires, which sign-off's routing and DRC checks caught on a first trial; the new wires
  are now checked against the held ones, and a held corner that a new wire meets too close gets a small square of metal
  for the next route. Eight opened nets of route_8's final database routed in two routes (200 s at 5 threads, 7 GB) to no
  router marker with every standing wire unchanged, and sign-off's routing and DRC checks passed on the result (the DRC
  deck on the 138 of 690 windows that it draws).
- The hand-off's abstract LEF is written to `build/flow/abstract/`, since the GDS stream reads every LEF beside the DEF.

| Figure | route_6 / eco_3 | route_8 / eco_4 | route_9 / eco_5 |
|---|---|---|---|
| Hold buffers (scan, register, port, SRAM) | 2,366 (113, 1,122, 1,131, 0) | 1,015 (92, 622, 301, 0) | 1,015 (92, 622, 301, 0) |
| Placed cells, cell area | 61,642, 8,533.8 um2 | 60,291, 8,462.0 um2 | 60,291, 8,462.0 um2 |
| `clk` latency and skew, slow (sign-off) | 472.4 ps, 78.0 ps | 470.5 ps, 81.7 ps | 470.5 ps, 81.7 ps |
| Registers at ports, worst offset from the mean (sign-off) | 44.6 ps | 44.2 ps | 44.2 ps |
| Detailed route, second route | 5,361 s, 5,083 s | 2,704 s, 2,778 s | 4,493 s (1,551 s of it held for memory), second route within the repair's 3,480 s |
| Base setup / hold at 1,040 ps (sign-off) | +3.6 / +5.9 ps | +3.6 / +5.1 ps | +3.6 / +5.1 ps |
| ECO at 1,000 ps (sign-off) | 77 swaps, +10.0 / +5.9 ps | 54 swaps, +10.1 / +5.1 ps | 54 swaps, +10.1 / +5.1 ps |
| Power, IR drop, base / ECO (estimates) | 91.1 / 93.3 mW, 1.59 / 1.65% | 90.9 / 93.1 mW, 1.58% / 1.64% | 90.9 / 93.1 mW, 1.58% / 1.64% |
| Sign-off | PASS, both | PASS, both | PASS, both |

Open: nothing in `signoff/pending`, which is removed. The row incremental-reroute (no route of a few changed nets on the routed database ended without markers) is closed by run reroute_3: a route of 8 opened nets of the final database with every standing net held ends with no router marker in 200 s and passes sign-off's routing and DRC checks. What that run left open is listed among the weaknesses below: the route did not settle for the repair's 77 nets, so the flow keeps the whole block's second route.

Closed in this release's work: the hold wall (10,944 hold buffers in route_4, 1,015 now, under the aim of 2,000), the
clock tree redesigned from its report (insertion 582.7 to 470.5 ps and skew 107.3 to 81.7 ps at the slow corner), the
scan chains stitched again once the tree stands, global routing's estimate calibrated per layer, the planned size, the
timing ECO on the rebuilt base within requirement 8, the hand-off folders with a LEF that leaves the notch usable, and the
integration notes.

The hand-off folders of both revisions were written from route_9's and eco_5's databases (run handoff_4,
[runs/handoff_4.rst](runs/handoff_4.rst)): every view present, each Liberty view written in a session with only its own
corner loaded, the LEF obstructs only the L, and the Liberty views were read back against the netlist and SPEF;
[doc/integration.rst](doc/integration.rst) gives their figures and what the top must add.

Weaknesses: the repair after routing still routes the whole block again when it adds or moves cells (46 min), since the
route with the standing nets held did not settle for the 77 nets that it opens among its new cells (47 markers after the
second route with squares, runs/reroute_3), and why the router finds markers in its own stored wires was not found; the
clock trim mends the late chain heads' clock, not their cause, and its search counts 8,598 registers on port paths where
sign-off counts 1,533, so it trims more than the bar needs; why lane 0's back end was clocked later than in route_7 was not
traced; on the final wires the SRAM clock offset at the fast corner runs from 66.9 to 104.1 ps, outside the 70 to 90 ps
that the tree stage sets on its estimate, though no SRAM input needs a hold buffer; the ECO's swaps-only round has no hold
repair of its own; the HB delay cells take about 115 ps at the slow corner and are kept to the repair after the tree; 909
cells slowed for hold after the tree are not counted as hold buffers; 24 of 28,381 equivalence points rest on random
cycles; five mutants survive for stated reasons (in route_8's and route_9's runs the way SRAM enable's mutant survived
rather than being set aside, as doc/verification.rst describes) ([doc/verification.rst](doc/verification.rst)).

The figures below come from the sign-off run at commit bfe620f (runs route_9 and eco_5) unless the row names another
source. Figures that involve the SRAMs rest on their typical-only views and are estimates. The RTL is frozen (since
commit fa677da, see the specification), and the outline is fixed: a die of 292.356 x 225.180 um (65,832.7 um2) with its
north-east quarter (145.098 x 111.780 um) notched out, 49,613.7 um2 of L.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Function, self-checking bench | all runs pass | every run passes, and on both netlists | sign-off, route_9 |
| Sustained rate | at most 2.0 cycles per key | 2.000 at 1,040 ps | sign-off, route_9 |
| Coverage | 90% lines and branches | 100% and 100% | sign-off, route_9 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 (90%) | sign-off, route_9 |
| Equivalence and RTL match | proved | pass (24 of 28,381 points by random cycles) | sign-off, route_9 |
| Clock period, base, setup | 1,040 ps, slack at least 0 | +3.6 ps | sign-off, route_9 |
| Hold | slack at least 0 | +5.1 ps | sign-off, route_9 |
| Slew, capacitance | Liberty's and the SDC's limits | no pin over | sign-off, route_9 |
| Registers at ports | 5% of the period from their mean | 44.2 ps of 52 ps (ECO: of 50 ps) | sign-off, route_9, eco_5 |
| Clock skew, latency, slew | clock slew at most 60 ps | 81.7 ps, 470.5 ps, 32.2 ps | sign-off, route_9 |
| SRAM input hold | met with no buffer | 0 buffers (offset 66.9 to 104.1 ps, fast) | `make final-clock-report`, route_8 (the same final database as route_9) |
| Detailed routing | no marker | 0 | sign-off, route_9 |
| DRC, LVS | no class beyond a stock block's | pass | sign-off, route_9 |
| Static IR drop | 3% per rail | 1.58% (estimate) | sign-off, route_9 |
| Power | reported | 90.9 mW, SRAMs 75.6 mW (estimate) | sign-off, route_9 |
| Cells | about 48,000 | 57,817 synthesized, 60,291 placed (1,015 hold buffers) | sign-off, route_9 |
| Scan shift through every chain | pass | pass on both final netlists | `make scan-sim`, route_9, eco_5 |
| Four-state reset simulation | no unknown control output | pass on both final netlists | `make reset-sim`, route_9, eco_5 |
| Both simulations fail on damaged netlists | fail | both fail | `make dft-selftest`, route_9 |
| Clock period, ECO, setup | 1,000 ps, slack at least 0 | +10.1 ps | sign-off, eco_5 |
| Hold, ECO | slack at least 0 | +5.1 ps | sign-off, eco_5 |
| ECO limits | 5% of instances, 1% of area | 54 cells (0.09%), +0.005 um2 (from route_8's area) | sign-off goals, eco_5 |
| ECO frozen items | outline, pins, macros, grid, clock tree | pass | sign-off frozen, eco_5 |
| Sustained rate, ECO | at most 2.0 cycles per key | 2.000 at 1,000 ps | sign-off, eco_5 |
| Power, IR drop, ECO | reported, 3% | 93.1 mW, 1.64% (estimates) | sign-off, eco_5 |

## Tools

The project needs these installed tools: the `signoff` command (its sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), GNU make and Python 3. `build/` is a link to a folder outside the checkout; make
creates a plain folder when it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: generated cases up to date, the LEF comparison's self-test, the released stage keys against `runs/release_keys.txt` and that comparison's self-test, the hand-off name check's self-test, the `reset_ready` self-test, signoff `--only lock,design,bench,coverage,mutants` on release 1.0 and `--only design,bench,coverage,mutants` on revisions 1.1 and 1.2 and on the four-lane part, and the flow with its checks and `signoff run --early`, through placement for release 1.0 and to the scan stitch after global placement for the four-lane part |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | runs the testbench through signoff |
| `make place` | synthesis and the flow through detailed placement |
| `make route`, `make gds`, `make handoff` | clock tree, routing, the repair after it (with a second full route when it needs more than threshold swaps) and the clock trim; fill and GDS; the hand-off folder with every view and the LEF check |
| `make eco`, `make eco-gds`, `make eco-handoff` | the timing ECO to 1,000 ps on the routed database, its GDS, and its hand-off folder |
| `make handoff-ports`, `make eco-handoff-ports` | port timing of the Liberty views against the netlist and SPEF at both corners, and the written SDC read back |
| `make signoff` | release 2.0, the four-lane part, from an empty build folder: the base to `6_final.gds` in `build/flow4/`, its timing ECO (`7_eco`) and GDS, the hand-off folders of both revisions with their name, LEF and port checks, then the command's whole run on `perlite4` and after it on `perlite4_eco`, never side by side, and the project's own checks on both final databases; every check runs even when an earlier one fails, and the target names those that failed |
| `make signoff-1.1` | release 1.1: release 1.0's base as the start, both 1.1 revisions, both sign-off runs of 1.1 and the project's own checks on both 1.1 final databases |
| `make signoff-1.0` | release 1.0: the whole sign-off run of its base and of its ECO, and the project's own checks on both final databases |
| `make check-release-1.0` | release 1.0's final DEF files against run route_9's (`runs/release_1_0.sha256`) |
| `make rev1_1-sources`, `make bench-1.1`, `make synth-1.1` | the 1.1 RTL and bench as patched copies in `build/rev1_1/`, the 1.1 bench through signoff, the synthesis of the 1.1 RTL that `equiv` compares with |
| `make rev1_2-sources`, `make bench-1.2`, `make synth-1.2`, `make reset-ready-selftest` | the 1.2 RTL and bench as patched copies in `build/rev1_2/`, the 1.2 bench through signoff, the synthesis of the 1.2 RTL; `reset_ready` on revision 1.1's RTL, where it must fail on the readies, and on 1.2's, where it must pass (in CI) |
| `make base-1.2`, `make eco-1.2`, `make signoff-1.2` | revision 1.2's layout (stages `ready_edit`, `ready_route`, `ready_repair`, `ready_finish` in `build/flow12/` on the 1.1 base, then the timing ECO) and both sign-off runs with the own checks; not yet run past `ready_edit` (run ready_0) |
| `make crossing-slack` | the worst setup and hold slack between `clk` and `s_axi_aclk` on a hand-off folder's netlist, SPEF and functional SDC at each corner in a session of its own, and the pin skew it allows (`CROSSING_DIR`, `CROSSING_TOP`) |
| `make base-1.1`, `make eco-1.1` | the 1.1 base (stages `clear_edit`, `clear_route`, `clear_repair`, `clear_finish` in `build/flow11/`) and its GDS; the timing ECO of the 1.1 base and its GDS |
| `make handoff-1.1`, `make eco-handoff-1.1` | the hand-off folders of the 1.1 base and ECO in `build/flow11/`, with every view and the LEF check |
| `make handoff-ports-1.1` | port timing of each 1.1 Liberty view against its netlist and SPEF, the written SDC read back, and each view against release 1.0's port by port |
| `make check-lef-1.1`, `make lef-compare-selftest` | each 1.1 LEF against release 1.0's, part by part (fails on any difference in header, pins, pin order or obstructions on a layer other than the implants, which it reports); the comparison on hand-made cases in `tests/cases/lef/`, where each frozen change must fail and an implant change alone must pass |
| `make perlite4-sources` | the four-lane part's tree in `build/perlite4/`: revision 1.2's sources with the patches and settings of `perlite4/` |
| `make perlite4-place`, `make perlite4-gds`, `make perlite4-do-STAGE` | the four-lane flow in `build/flow4/` through detailed placement, to GDS, or to any stage of the tree's Makefile |
| `make perlite4-signoff`, `make perlite4-own-checks` | the four-lane base's whole sign-off run, then the project's own checks on its final database; the own checks alone |
| `make perlite4-eco-gds`, `make perlite4-eco-own-checks` | the four-lane timing ECO to 1,000 ps on the routed base and its GDS; the project's own checks on its final database (scan shift, reset simulation, SLVT share, floorplan and chains) |
| `make perlite4-eco-reach`, `make perlite4-eco-reach-selftest` | the routed base timed with the ECO's constraints at 1,000 ps in both modes, every class of path (register, reset, key, result, AXI, crossings, scan) listed with its worst slack and failing endpoints; the same run without parasitics, where it must fail |
| `make perlite4-handoff`, `make perlite4-eco-handoff`, `make perlite4-check-names`, `make perlite4-check-lef`, `make perlite4-handoff-ports`, `make perlite4-eco-handoff-ports` | the four-lane hand-off folders (`build/flow4/handoff/`, `handoff_eco/`) with every view named `perlite4`; the name check on both folders; the ECO's LEF against the base's with `scripts/lef_compare.py`; port timing of the Liberty views and the written SDC read back |
| `make perlite4-check-names-selftest`, `make cell-report-selftest` | the name check on a good set and on 16 cases that each break one view (in CI); the cell report on a copy of the final database with a delay cell of an unknown master, where it must fail |
| `make perlite4-ci-flow`, `make perlite4-early`, `make bench-4` | the four-lane flow to the scan stitch after global placement (`3_1b_scan_stitch.odb`) with the flow, floorplan and chain checks and `signoff run --early` there; the early run alone (`P4_EARLY_DB` names another database); the four-lane bench through signoff |
| `make release-keys`, `make release-keys-selftest` | every stage key of releases 1.0 and 1.1 computed without running a stage and compared with `runs/release_keys.txt`; the comparison on a copy with a new SDC in `constraints/`, where it must fail |
| `make scan-sim`, `make reset-sim`, `make slvt` | scan shift simulation, four-state reset simulation, SLVT share |
| `make dft-selftest` | both simulations on damaged copies of the netlist, where each must fail |
| `make reroute-check` | a detailed route of 8 opened nets (`REROUTE_NETS`) of a routed database (`REROUTE_DB`, the final one by default) with every standing net held; fails on a router marker, a held corner left too close, a lost or changed wire or the time bound (`REROUTE_SECONDS`) |

A stage of the flow is redone only when the content of its inputs changes. `.ci/run` calls `make ci`.

To rebuild release 1.0's revisions and their views from a checkout: link `build` to an empty folder outside the checkout, then run
`make signoff-1.0 THREADS=8` (every stage of the base, the ECO, both GDS files, both sign-off runs and the own checks; the
same work, named `make signoff` at commit 5610eac, took 3 h 15 min at 8 threads from a clean checkout, where route_9's own
build had taken 3 h 0 min, and 48 GB of memory is
enough for the detailed route's 29 GB), then `make handoff eco-handoff handoff-ports eco-handoff-ports THREADS=8`. Runs repeat exactly only at the
same thread count. Release 1.0 was built so at commit bfe620f (run route_9, with the hand-off at 4 threads, run handoff_4),
and then checked with `signoff run signoff/perlite.toml --release` and `signoff run signoff/perlite_eco.toml --release`,
each with an `--out` of its own.
