# Perlite-ACL

Perlite-ACL is the priority tuple-space search classifier of a DPU's virtual-switch ACL offload. It takes a 160-bit key from the
packet parser, searches up to 32 wildcard subtables in each of three probe lanes, one probe per lane per cycle, and returns the
best matching rule (hit, 15-bit rule ID, 16-bit priority) with the key's tag to the action stage. Tables are loaded and counters
read over a 32-bit AXI4-Lite port. The block is one flat level in ASAP7 with an L-shaped outline and 15 SRAM macros, to be
signed off at a 1,040 ps clock and then brought to 1,000 ps by a timing ECO on the routed database. Revision 1.1 adds a clear
of the statistics counters, made as a functional ECO on release 1.0's routed database. Revision 1.2 mends the AXI readies at a core
reset in RTL and bench; its layout has not been built to the end and is not signed off. A four-lane part with 20 SRAMs and the mend is built from an empty folder and released as 2.0.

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
| 1.2 | not made yet | the AXI ready mend on the 1.1 base and its timing ECO | RTL and bench made; layout not built to the end (runs ready_2 to ready_4), not signed off |
| 2.0 | 1b96d01 (built from 530ea41, release runs at 1b96d01, run release_2_0) | four-lane part `perlite4` with the ready mend: base at 1,040 ps, timing ECO at 1,000 ps | SIGNOFF PASS for the base (with --record) and `--release` PASS for both |

A release is named by its commit, since a tag may not travel with the repository.

## Four-lane part

`perlite4` is a second part for pipelines with larger rule sets: revision 1.2's function, ports, clocks, modes and targets at
four lanes, 2,048 rules in 20 SRAMs, on an outline of its own (333.288 x 256.500 um die box, notch 165.564 x 127.440 um of
the core), with `ID` reading `0x5041_0204`. It is a new part, not a drop-in for release 1.x. Its RTL, bench, flow, hand-off
and ECO changes are patches and settings in `perlite4/`, built in a tree of their own (`make perlite4-sources`,
`build/perlite4/`, databases in `build/flow4/`). [doc/spec.rst](doc/spec.rst) gives its size, outline, floorplan, clock
plan and margins, and [doc/integration.rst](doc/integration.rst) what a top must know of it. Releases 1.0 and 1.1 are
unchanged: `make release-keys` in CI shows every stage key of both equal to the committed values.

Both revisions were built from an empty folder in a clean clone of commit 530ea41 (run release_2_0,
[runs/release_2_0.rst](runs/release_2_0.rst)), the first four-lane layout with the AXI ready mend. `make signoff THREADS=8
SIGNOFF_ARGS=--record` built the base and the ECO to GDS and wrote the base's hand-off folder. A watcher meant to stop it at
its own sign-off runs matched its recipe early and stopped it after the ECO's GDS, so the remaining hand-off checks, the
sign-off runs with `--record` (side by side, each with its own `--out`) and the own checks were run by hand on the same
build with the same commands. The ECO's first run failed only its area goal, which still counted from run route_4b's base,
so the goals now count from this base and their figures were renewed by `signoff run signoff/perlite4_eco.toml --only
frozen,placement,goals --record`. `signoff run --release` then ran for both at commit 1b96d01, which changes no stage's
input. Both passed, so release 2.0 is commit 1b96d01:

    SIGNOFF PASS perlite4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS perlite4_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults


| Target | Limit | Base (1,040 ps) | ECO (1,000 ps) | Source |
|---|---|---|---|---|
| Sign-off, `--record` runs | SIGNOFF PASS | PASS, 27 passed (lock not applicable in the clone) | 27 passed, goals failed on route_4b's area constant (figures renewed since) | release_2_0 |
| `signoff run --release` at 1b96d01 | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | release_2_0 |
| Bench at four lanes, coverage, mutants | all runs; 90%; 26 of 30 and 14 of 20 | 12 runs pass; 100% lines and branches; 28 of 30, 18 of 20 | the same RTL | sign-off |
| Sustained rate | at most 2.0 cycles per key | 2.0 | 2.0 at 1,000 ps | sign-off |
| Setup, both modes, every corner | slack at least 0 | +41.3 ps | +12.1 ps | sign-off |
| Hold, both modes | at least 0 (the flow stops under +3 ps) | +6.8 ps (fast corner), +15.2 ps (slow) | +6.8 ps, +15.2 ps | sign-off |
| `rst_n` paths at 1,040 ps, slow corner | at least +38 ps | +139.9 ps | | clock trim |
| Port-register skew | 45 ps in the base, 50 ps in the ECO | 37.2 ps | 37.2 ps (tree frozen) | sign-off |
| SRAM clock offset, fast corner | 70 to 90 ps | 71.7 to 89.6 ps | unchanged | clock trim |
| Routing, DRC, LVS, equivalence, gate level | pass | pass, no router marker | pass | sign-off |
| Frozen against the base | ports, logic, clock tree, placement, pins, pin order, outline, every layer | | 25 of 25 | sign-off |
| Die area (goal) | 85,488 to 85,489 um2 | 85,488.4 um2 | the same | sign-off goals |
| Cells changed, area added by the ECO | 5% of 81,451 (4,072); 1% of 11,088.6 um2 (110.88) | | 4 swaps; 0 um2 | sign-off goals |
| Static IR drop | at most 3% per rail | 1.21% VDD, 1.21% VSS (estimates) | 1.23%, 1.25% (estimates) | sign-off |
| Power, sustained workload | reported | 119.9 mW (estimate) | 122.7 mW (estimate) | sign-off |
| Cells | at most 96,000 | 81,451 placed, 11,088.6 um2 (75,083 synthesized) | the same count | sign-off |
| Allowed `s_axi_aclk` skew against `clk` at the pins | reported | 37.6 ps late, 9.0 ps early (fast corner binds the early side) | 23.1 ps late, 9.0 ps early | `make crossing-slack` |
| Hand-off views named `perlite4`, LEF of the ECO equal to the base's | pass | pass | pass | release_2_0 |
| Own checks: scan shift, reset simulation and their self-test, SLVT share, cell report and its self-test, clock report, floorplan and chains | pass | pass; SLVT 0.2% (159 cells); no SRAM input with a hold buffer | pass (no self-tests, clock or cell report); SLVT 0.2% (163 cells) | release_2_0 |

Closed for the part in this build: the clock tree's early gates settle in four rounds (the stage now buffers gates within
3 ps of the bar in a round), no port register needed a trim swap (worst -37.7 ps), the SRAM clock offset lies in its
window, so `signoff/pending` is removed, and the ECO's goals count from the released base.

Open for the part:

- Lane 0's back end came 52 ps late in run route_4b, and its cause was not traced; on release_2_0's first routed database it is 10.1 ps late
  on average at the slow corner (28.5 ps at its latest register), and route_4b's database is gone.
- The repair after routing needed the second whole route again (51 hold buffers and two nets split for slew), and the two
  detailed routes took 89 and 78 minutes at about 34 GB, beside other runs.
- The cell report's hold-buffer rule counts 7 more on release 1.0's final database than the name rule did (1,022 against
  1,015): buffers that the repair after the tree slowed to RVT.
- The allocation rule of the specification, one waiting key allocated a cycle, is not checked. Its other reading, two keys
  allocated in one cycle, gives the same cycles in every timed stream (reasoned, not proved), so no run of the bench tells them apart
  ([doc/verification.rst](doc/verification.rst)). The settle rule is checked by `make rules-check` in CI, on four streams
  of 100 keys in which the other reading moves 11 to 68 keys. The four-lane RTL keeps the stated rule's cycles on all of
  them, and each stream fails with the other reading's cycles. The three-lane part's settle rule has no timed stream, and
  these runs are left out of coverage, mutants and the gate-level runs.
- Of revision 1.2's mutant survivors, slot 25's subtable bit and the AXI side's copy of the core reset hold flag are
  proved to change no output (`make mutant-proofs`, 19 min 56 s, from a start of zeros), the first also for the four-lane
  part, whose sorted list is the same. The hold flag stuck at 0 for `s_axi_wready` alone (`--seed 2`) is not equivalent,
  and the 1.2 bench now catches it by checking the readies at the `aclk` edge after the flag is set. The SRAM enables and the reloaded command address and bucket stay reasoned, since their proofs
  were undecided or need the core's timing ([doc/verification.rst](doc/verification.rst), Mutant proofs).

To build it: `make signoff THREADS=8` builds both revisions, their hand-off folders and checks, and signs both off, one
sign-off run after the other; it took 3 h 50 min to the ECO's GDS in run release_2_0, with the second route. By stages: `make
perlite4-place THREADS=8`, `make perlite4-gds THREADS=8` (clock tree to GDS, 34 GB at each detailed route), `make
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

The layout of revision 1.2 is made as the mend's three AND gates, each fed by the nearest buffered `rst_n`, at the ready
flops' D pins on revision 1.1's routed base (`flow/ready_edit.tcl`), then a route of the whole block from its guides
(`flow/ready_route.tcl`, since a route of the opened nets with the others held did not settle on the 1.1 base), threshold
repair and finish as revision 1.1's clear used, the timing ECO to 1,000 ps again, and both sign-off runs with the own
checks (`eco/rev1_2.mk`; configurations `signoff/perlite12.toml` and `signoff/perlite12_eco.toml`, frozen against the 1.1
base and the 1.2 base). From an empty folder, `make build-1.2 THREADS=8` builds release 1.0's base, the 1.1 base and both
1.2 revisions to GDS, `make record-1.2` runs both sign-off runs with `--record`, and `make signoff-1.2` runs them again
with the own checks.

What has run: the edit alone on release 1.0's global-route database (run ready_0: 3 gates, 7 nets opened, no start cell
moved; `equiv` proved the edited netlist equal to the synthesis of release 1.0's RTL with the mend and failed on the
unedited one); the edit and held route on release 1.0's routed database (run ready_1: clean with 13 held nets opened, in
five rounds); the build of run ready_2 ([runs/ready_2.rst](runs/ready_2.rst)), which rebuilt release 1.0's and 1.1's
databases (their final DEF files equal the released ones) and ran the edit on the 1.1 base, where the held route did not
settle in eight rounds; and run ready_3 ([runs/ready_3.rst](runs/ready_3.rst)), on a machine that ran every stage 2.3 to
3.0 times as long as run release_1_1, where the whole chain would take 10 to 11 hours; and run ready_4
([runs/ready_4.rst](runs/ready_4.rst)), which went on in ready_3's folder on the same machine, rebuilt release 1.0's base
(its final DEF equal to the released one, the repair after routing 9,023 s) and started the clear's whole route. No build
reached revision 1.2's route, repair, ECO or sign-off, so no figure of revision 1.2 is known, and revision 1.2 is not released. On a machine
of run release_1_1's speed the chain to the ECO's GDS takes about 3 h 50 min (an estimate from that run's stage times).

Open in revision 1.2 and the four-lane part:

- The AXI port still takes a transfer offered at the first `aclk` edge at or after a core reset's first `clk` edge (it
  ends in SLVERR with no effect), one edge short of the requirement that no port accepts a transfer in reset, because under
  the 50% output budget the ready for that edge is settled at the `clk` edge before it.
- The layout, sign-off and hand-off of revision 1.2, above. Its build needs release 1.0's and 1.1's databases rebuilt
  from synthesis first, in one build folder that lasts the whole chain (run ready_2's folder was gone before run ready_3;
  run ready_3's was still in place for run ready_4, which left release 1.0's base done and the clear's route unfinished).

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
| `make ci` | the test command: generated cases up to date, the LEF comparison's self-test, the released stage keys against `runs/release_keys.txt` and that comparison's self-test, the hand-off name check's self-test, the `reset_ready` self-test, the streams of the settle and allocation rules (`make rules-check`), signoff `--only lock,design,bench,coverage,mutants` on release 1.0 and `--only design,bench,coverage,mutants` on revisions 1.1 and 1.2 and on the four-lane part, and the flow with its checks and `signoff run --early`, through placement for release 1.0 and to the scan stitch after global placement for the four-lane part |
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
| `make base-1.2`, `make eco-1.2`, `make signoff-1.2` | revision 1.2's layout (stages `ready_edit`, `ready_route`, `ready_repair`, `ready_finish` in `build/flow12/` on the 1.1 base, then the timing ECO) and its GDS files; both sign-off runs side by side, then `make own-checks-1.2`, the project's own checks on both 1.2 final databases |
| `make build-1.2`, `make record-1.2` | both 1.2 revisions to GDS from an empty folder (release 1.0's base, the 1.1 base with the clear's route by `make clear-route-whole`, then `base-1.2` and `eco-1.2`); the sign-off runs of both with `--record`, one after the other, since both write `runs/signoff.csv` |
| `make clear-route-whole` | the 1.1 stage `clear_route` by its whole-block route alone (`flow/clear_route_block.tcl`), into the stage's own database: the held route that the stage tries first ends with held corners too close on release 1.0's base and then falls back to that same route from the same database (runs release_1_1 and ready_2), so the result is the same in less time |
| `make handoff-1.2`, `make eco-handoff-1.2`, `make handoff-ports-1.2`, `make check-lef-1.2` | the hand-off folders of the 1.2 base and ECO in `build/flow12/` with every view and the LEF check; port timing of each 1.2 view against its netlist and SPEF, the written SDC read back, and each view against revision 1.1's port by port; each 1.2 LEF against revision 1.1's, as `check-lef-1.1` compares |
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
| `make rules-check` | the timed streams of `tests/cases/rules/` on the four-lane RTL through signoff `--only bench`, where every run timed by the stated settle and allocation rules must pass and every settle stream timed by the other settle reading must fail first on a timed edge (in CI) |
| `make mutant-proofs` | formal proofs that revision 1.2's survivors slot 25's subtable bit 4 stuck at 1 and the AXI copy of the core reset hold flag stuck at 1 change no output of their unit, each with a fault of the same kind that must fail its proof (`formal/`, about 20 minutes, not in CI); an undecided proof fails |
| `make perlite4-ci-flow`, `make perlite4-early`, `make bench-4` | the four-lane flow to the scan stitch after global placement (`3_1b_scan_stitch.odb`) with the flow, floorplan and chain checks and `signoff run --early` there; the early run alone (`P4_EARLY_DB` names another database); the four-lane bench through signoff |
| `make release-keys`, `make release-keys-selftest` | every stage key of releases 1.0 and 1.1 computed without running a stage and compared with `runs/release_keys.txt`; the comparison on a copy with a new SDC in `constraints/`, where it must fail |
| `make scan-sim`, `make reset-sim`, `make slvt` | scan shift simulation, four-state reset simulation, SLVT share |
| `make dft-selftest` | both simulations on damaged copies of the netlist, where each must fail |
| `make reroute-check` | a detailed route of 8 opened nets (`REROUTE_NETS`) of a routed database (`REROUTE_DB`, the final one by default) with every standing net held; fails on a router marker, a held corner left too close, a lost or changed wire or the time bound (`REROUTE_SECONDS`) |

A stage of the flow is redone only when the content of its inputs changes. `.ci/run` calls `make ci`. CI's own run of commit d097f46 took
18 min 51 s, within its 20-minute aim. `make rules-check`, added after that run, took 55 s by itself at commit ab2e4b3.

To rebuild release 1.0's revisions and their views from a checkout: link `build` to an empty folder outside the checkout, then run
`make signoff-1.0 THREADS=8` (every stage of the base, the ECO, both GDS files, both sign-off runs and the own checks; the
same work, named `make signoff` at commit 5610eac, took 3 h 15 min at 8 threads from a clean checkout, where route_9's own
build had taken 3 h 0 min, and 48 GB of memory is
enough for the detailed route's 29 GB), then `make handoff eco-handoff handoff-ports eco-handoff-ports THREADS=8`. Runs repeat exactly only at the
same thread count. Release 1.0 was built so at commit bfe620f (run route_9, with the hand-off at 4 threads, run handoff_4),
and then checked with `signoff run signoff/perlite.toml --release` and `signoff run signoff/perlite_eco.toml --release`,
each with an `--out` of its own.
