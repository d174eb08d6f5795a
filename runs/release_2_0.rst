release_2_0: the four-lane part built from an empty folder
==========================================================

A clean clone of commit 530ea41, with ``build`` linked to an empty folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record``: the base to ``6_final.gds`` in ``build/flow4/``, its timing ECO to 1,000 ps, the hand-off folders
of both revisions with their checks. The part's sources are revision 1.2's, so this is the first four-lane layout with
the AXI ready mend; runs route_4b, eco_4b and handoff_4b were built from revision 1.1's sources.

The first attempt, from commit 6bc5ac0, stopped in the clock tree stage: ``cts: 1 clock gates stay early after 8 rounds``.
Rounds 4 to 9 each found one to four new gates 0.1 to 1.2 ps past the fast corner's 12 ps bar, because each round's delay
buffers raised the registers' mean. The stage now also buffers the gates within 3 ps of the bar in a round (commit
530ea41), and the same placement settled in four rounds. The build was then started again from an empty folder.

Stage times
-----------

From ``build/flow4/times.txt`` at 8 threads. The first 55 minutes shared the machine with a CI run at 6 threads, and
every stage shared it with runs at 4 threads (a trial of revision 1.2's edit, a probe of the clock tree stage).

======================= ========== ================= ===========================================================
Stage                   Time (s)   Peak memory (GB)  Result
======================= ========== ================= ===========================================================
synth                   173                          75,083 cells (sign-off's count)
scan to detail_place    404        1.6
cts, scan_restitch      434, 69    2.0               43 early clock gates, none after four rounds and 150 delay
                                                     buffers; SRAM groups 79.3 to 89.8 ps ahead at the fast
                                                     corner on the estimate; 20 delay buffers on ``aclk``
cts_repair              389        2.1               769 cells to slower thresholds, 3,389 hold buffers at 18 ps
global_route            698        3.3               no overflow (M2 36.3%, M3 35.8%, M4 30.6%); setup -77.7 ps
                                                     before repair, +80.8 ps after; 417 hold buffers
detail_route            5,368      33.6              no violation left
route_repair            5,470      34.1              extracted setup +34.8 ps; 3 threshold swaps and 2 nets split
                                                     for slew, 51 hold buffers, then the whole block routed again
                                                     (no violation); the second pass changed nothing
clock_trim              223        2.8               no port register over 45 ps before the trim (worst -37.7 ps
                                                     at the slow corner), so no register-tree swap; SRAMs 71.7 to
                                                     89.6 ps ahead at the fast corner after 9 rounds of SRAM trunk
                                                     and leaf trims; setup +41.3 ps, hold +6.8 ps (func) and +9.3
                                                     ps (shift), ``rst_n`` +139.9 ps
finish, gds             141, 20    3.6
======================= ========== ================= ===========================================================

The flow took 3 h 50 min from the first synthesis to the ECO's GDS (21:27 to 01:16 by the machine's clock). The two
detailed routes took 89 and about 78 minutes at 33.6 and 34.1 GB.

Hand-off and the stop of ``make signoff``
-----------------------------------------

``make signoff`` wrote the base's hand-off folder (``check_names: 10 views in 1 folder name perlite4 alone``). A watcher
that was to stop it once it reached its own sign-off runs matched the text of its recipe, which holds the whole loop, and
stopped it at the start of the hand-off checks; the sub-make of the base's hand-off finished on its own. The rest was run
by hand on the same build with the same targets: ``perlite4-eco-handoff``, ``perlite4-check-names`` (20 views in 2 folders
name ``perlite4`` alone), ``perlite4-check-lef`` (equal but for the implants: LVTN, LVTP and SLVTN shapes of the four
swapped cells), ``perlite4-handoff-ports`` and ``perlite4-eco-handoff-ports``, and then ``perlite4-own-checks`` and
``perlite4-eco-own-checks``.

Port timing of the Liberty views against the netlist and SPEF, with the top's 5% derate on the view, slow corner (both
revisions alike):

========================= ============= =============
Item                      handoff_4b    release_2_0
========================= ============= =============
input setup               43.0 ps       44.4 ps
input hold                46.5 ps       47.4 ps
late output arrival       5.1 ps        5.1 ps
early output arrival      45.6 ps       56.2 ps (``s_axi_wready``)
========================= ============= =============

The functional SDC read back on the netlist and SPEF gives the base +41.3 ps of setup and +6.8 ps of hold, and the ECO
+12.1 ps and +6.8 ps. ``make crossing-slack`` on both folders, with the sign-off runs' own extraction, gives the pin skew
between ``s_axi_aclk`` and ``clk`` that each allows (``aclk`` later, earlier): base 37.6 and 57.3 ps at the slow corner,
32.4 and 9.0 ps at the fast one; ECO 23.1 and 57.3 ps, 32.4 and 9.0 ps.

Sign-off
--------

``signoff run signoff/perlite4.toml -j 6 --record`` and ``signoff run signoff/perlite4_eco.toml -j 6 --record``, side by
side in two clones of commit 530ea41 on the same build, each with its own ``--out`` (44 min each, at most 16.5 and
18.1 GB)::

  SIGNOFF PASS perlite4: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL perlite4_eco (not signed off): 27 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The ECO failed only ``eco_added_area_um2``: 142.46 against 109.46, because its goals still counted from run route_4b's
base (10,946.1391 um2), and this base has 11,088.6003 um2. The ECO's four swaps add no area. The goals now count from
this base (81,451 placed cells, 11,088.6003 um2; at most 4,072 cells and 110.88 um2), and ``--only
frozen,placement,goals --record`` renewed the two figures (4 cells, 0 um2); that partial run's verdict is a FAIL only for
the goals whose figures it does not measure. ``lock`` is not applicable in a clone without the locked folder beside it.

========================== ===================== =====================
Figure                     Base (1,040 ps)       ECO (1,000 ps)
========================== ===================== =====================
setup, slow corner         +41.3 ps              +12.1 ps
hold, fast and slow        +6.8 ps, +15.2 ps     +6.8 ps, +15.2 ps
port-register skew         37.2 ps               37.2 ps
IR drop, VDD and VSS       1.21%, 1.21%          1.23%, 1.25%
power (estimate)           119.9 mW              122.7 mW
placed cells, cell area    81,451, 11,088.6 um2  the same
wire length                850,190 um            the same
frozen against the base                          25 of 25
========================== ===================== =====================

Against run route_4b the base has 1,138 more placed cells (among them 150 clock gate delay buffers where route_4b had
65), 142.5 um2 more cell area and 22.1 ps more setup slack.

Own checks
----------

``make perlite4-own-checks`` and ``make perlite4-eco-own-checks`` (4 threads) passed: scan shift through all eight chains
(1,503, 1,503, 1,503, 1,502, 1,502, 1,502, 1,502 and 130 flops) and the four-state reset simulation on both final
databases, both simulations failing on the damaged copies, the cell report failing on its damaged copy, SLVT 0.2% (159
cells in the base, 163 in the ECO), 81,451 cells, and the clock report: SRAMs 71.7 to 89.6 ps ahead of the registers' mean
early arrival at the fast corner (104.5 to 168.4 ps at the slow one), SRAM inputs' hold at least +59.4 ps with no hold
buffer on any of their 2,752 inputs.

Release runs
------------

``signoff run signoff/perlite4.toml --release`` and ``signoff run signoff/perlite4_eco.toml --release``, side by side at 6
jobs each in two clones of commit 1b96d01 on the same build (that commit adds the record, the ECO's goals from this base and
records, and changes no stage's input), each with its own ``--out``::

  SIGNOFF PASS perlite4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS perlite4_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
