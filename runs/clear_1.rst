clear_1: counter clear of revision 1.1 on release 1.0's routed database
========================================================================

The run starts from run route_9's final database (``build/flow/6_final.odb``, whose DEF equals route_9's by
``make check-release-1.0``) in a copy of route_9's build folder, so no stage of release 1.0 ran again (every stage key of
release 1.0 was unchanged). The stages ``clear_edit`` and ``clear_route`` were started by hand with the commands that make
runs (``FLOW_DIR=build/flow11 openroad -threads 8 -exit flow/clear_*.tcl``) at commit fafb470, and the whole block's route
was started beside the held route instead of after it, to save time.

Patch
-----

``eco/rev1_1_rtl.patch`` changes ``rtl/csr.v`` only: ``clear_allowed`` and ``clear_command`` beside the table command's
decode, the response code taken off SLVERR for opcode 3 with full strobes, the counters set to their event in the cycle of
the clear, and the ``ID`` revision field from 1 to 2. ``make synth-1.1`` synthesizes the patched copy as the reference of
``equiv`` (56,928 cells by its report, against 57,832 in release 1.0's report from the same flow: a fresh synthesis
moves about 900 cells, which is why the layout takes point edits instead).

Edits
-----

``flow/clear_edit.tcl`` found every flop by its RTL name in the database and made these edits:

================================================== =====
Edit                                               Cells
================================================== =====
gate at a counter bit's D pin (279 AND2, 9 XOR2)   288
bit 0 term, clear AND the bit (NOR2)               9
clear buffers (18 leaves, 3 branches)              21
clear and ID decode                                13
response code, upper bit                           1
ID bits 8 and 9                                    2
total                                              334
================================================== =====

The core reset for the clear's gate was taken from ``net11955`` of the ``rst_n`` tree, 3 um from the counters' centre.
24,972 fill cells were taken out of the box from (76.4, 0.8) to (121.6, 27.5) um over the register block, and the new cells
were legalized with every other cell locked: the largest move from a cell's first place was 1.62 um, and no start cell moved.
661 nets were opened: every net on a new cell.

Equivalence on the edited database, before routing (``signoff run signoff/perlite11.toml --only equiv,rtl -D
final=6_1_clear_edit``): ``equiv`` passed 6 of 6 items in 96 s against the synthesis of the patched RTL, with no undecided
point, so the fallback reference (release 1.0's synthesis with the same edits) was not needed. ``rtl`` passed 7 of 7 items in
155 s against the patched RTL, with 24 of 28,381 points on random cycles, the same points as release 1.0.

Route
-----

The held route (``flow/route_held.tcl``, one route, 8 threads) routed the 661 nets in 632 s and ended with::

  route_held_round: 2 markers, 70 corners of 65 held nets closer than corner spacing to 13977 new boxes

Both markers are M2 shorts between an opened net and a held one beside a new cell: ``_000060_`` (``key_count[0]``'s QN,
which now also feeds its bit 0 term) against the held ``_033790_`` at (105.62, 20.70) um, and ``_008839_`` against the held
clock net ``clknet_6_8__leaf_clk_regs`` at (94.12, 16.15) um. The new cells stand in rows whose M1 and M2 tracks the held
nets already cross, and a held wire over a new cell's pin leaves the router no access that it may take, which run reroute_3
never met because it placed no cell. The held route was therefore not used, and the whole block was routed again from its
guides (``flow/clear_route_block.tcl``).

The whole block's route took out the wires of 61,286 nets and routed them from their guides at 8 threads in 3,044 s,
with no marker at the end::

  [INFO DRT-0199]   Number of violations = 17753.      (0th iteration, 12 min)
  [INFO DRT-0199]   Number of violations = 2463.       (1st iteration, 18 min)
  [INFO DRT-0199]   Number of violations = 33.         (3rd iteration)
  [INFO DRT-0199]   Number of violations = 0.          (4th iteration)
  clear_route: whole route of 61286 nets, no marker

Its peak memory was 29.5 GB. The held route ran beside it for its first 10 minutes and a CI run for 5, so the time is not
clean. With the stage's own order, held route first and then the whole block, ``clear_route`` takes about 61 minutes.

Repair and fill
---------------

On the new route's extracted wires the clear missed setup at every counter (288 endpoints, WNS -67.8 ps, TNS -9,785.6 ps),
while hold stood at +0.57 ps. The worst path runs from ``rst_n`` (30% of the period outside) through the reset tree's long
buffers across the block (``place11960``, ``place11958``, ``place11957``, ``place11955``: 411 ps) into the clear's NAND, its
two buffer levels and a bit 0 term. The swaps-only repair took those four buffers and the NAND to SLVT, and setup was met::

  [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
  clear_repair: 5 threshold swaps, 61947 of 61947 routed nets keep their wires

A better place for the reset in the clear is only in bit 0's term, where it is needed: the other bits are 0 in reset through
their old D. That would take the clear tree off the reset path. It was found after the route and not made, since every edit
costs another whole route.

=============================== ================ ================ ================
Figure (slow setup, fast hold)  release 1.0      clear, routed    after the swaps
=============================== ================ ================ ================
setup WNS at 1,040 ps           +3.56 ps         -67.82 ps        +6.07 ps
setup TNS                       0                -9,785.6 ps      0
hold WNS                        +5.08 ps         +0.57 ps         +0.57 ps
=============================== ================ ================ ================

Figures are the flow's finish reports on its own extraction, which for release 1.0 equalled sign-off's. The hold worst path
ends at ``response_data[9]``, the ID term.

Timing ECO of 1.1
-----------------

``flow/eco.tcl`` ran unchanged on the 1.1 base (``FLOW_DIR=build/flow11``). Before the round the worst path at 1,000 ps was
the descriptor SRAM's address, as in release 1.0 (-32.09 ps at ``g_lane[0].u_lane_front.u_desc.u_macro/addr_in[4]``). The round
swapped 48 cells (45 LVT and 3 RVT to SLVT), every routed net kept its wires, and hold stayed at +0.57 ps in both modes::

  eco: 48 threshold swaps
  eco_apply: hold in mode shift 0.57 ps
  eco_apply: hold in mode func 0.57 ps
  worst slack max 10.32

Stage times
-----------

=================== ========== ===========================================================================
Stage               Time (s)   Note
=================== ========== ===========================================================================
clear_edit          28         by hand, 8 threads
clear_route, held   632        by hand, 8 threads, 2 markers
clear_route, whole  3,044      by hand, 8 threads, beside the held route and a CI run
clear_repair        121        make
clear_finish        67         make
gds11               10         make
eco11               145        make
eco_gds11           12         make
=================== ========== ===========================================================================

Sign-off
--------

The first ``make signoff`` found two faults of the configurations. The base's frozen table excepted ``FILLER*``, and the check
failed with ``frozen.except names that match no change: FILLER*`` (10 of 11 items passed), so the exception was taken out
(commit 47f8501). The ECO's run passed 29 checks and failed only ``record``: ``runs/signoff.csv has no row for
perlite11_eco: run once with --record, and commit it``. Both were then run again with ``--record``, side by side at 7 jobs
each:

- 1.1 base at 1,040 ps: SIGNOFF PASS (29 passed) (setup +5.9 ps, hold +0.6 ps, 338 cells changed against 1,205 allowed, 30.86 um2 added against 84.6, 90.9 mW estimated)
- 1.1 ECO at 1,000 ps: SIGNOFF PASS (29 passed) (setup +10.3 ps, hold +0.6 ps, 48 cells changed against 3,031, 0.006 um2 added, 93.1 mW estimated, 2.0 cycles per key)

The project's own checks of ``make signoff`` passed on both final databases (scan shift, reset simulation, the self-test on
damaged netlists, SLVT share, cell report, floorplan and chains). The frozen check found no fill change to except: fill goes
back under its old names where no new cell stands. The hand-off folder of the base (``make handoff-1.1``) passes the LEF check;
its LEF differs from release 1.0's only in the threshold implant layers (166 lines), and equals it in the pins, the outline
and M1 to M9.

Open
----

- The route with the standing nets held cannot reach a new cell's pins under held wires, so this change needs the whole
  block's route (51 minutes). Leaving the pins of new cells free of held wires (opening the held nets over them) was not
  tried.
- The 1.1 ECO's hand-off folder, the Liberty port timing against release 1.0's, ``signoff run --release`` for both 1.1
  configurations and a build from an empty folder were not run here; run release_1_1 ran them.
- Hold at +0.57 ps leaves no margin in either 1.1 revision.
