route_4b: closure of the four-lane base at 1,040 ps
===================================================

Run route_4a, the part's first full pass, missed port-register skew (60.0 ps against 52 ps), left one M4 marker and held
setup at +25.6 ps on the reset's paths and hold at +0.5 ps. Each class was fixed at its cause in ``perlite4/flow.patch``
and ``perlite4/settings.tcl``, and the block was built again from the scan stage (the settings enter every stage's key)
with ``make perlite4-gds THREADS=8`` in ``build/flow4/``.

Causes and fixes
----------------

Clock gates. The tree builder hangs the 150 clock gates on a tree of their own and balances their branches coarsely. In
route_4a it put the gates of lane 1's list entries 2 to 4 and lane 2's entry 30 on one leaf net (``clknet_leaf_17_clk``)
at depth 9, four levels above the other gates (depth 13), so their registers came 59 to 60 ps ahead of the mean at the slow
corner on the final wires, and 68.5 ps on the tree stage's estimate. The same gates explain ``clk`` skew rising from 81.7 ps
(route_9) to 95.7 ps. The tree stage now gives a gate whose registers sit more than 20 ps ahead of the mean at the slow
corner (12 ps at the fast corner) a ``BUFx2_ASAP7_75t_R`` in front of its clock pin, one a round. The part's flow patch no
longer lets the clock trim go on past a register left over 45 ps: the stage stops again.

SRAM offsets. The tree stage sets each group's offset on the placement estimate. On route_4a's final wires the way groups
of lanes 1 and 3 came 12 to 14 ps further ahead than estimated, and within each group the key macros sit 15 to 20 ps
further ahead than the rest macros, so the SRAMs spread from 76.3 to 113.9 ps at the fast corner. The clock trim now brings
every SRAM into 70 to 90 ps on the extracted wires by threshold swaps of its leaf buffer and then of the trunk buffers above
it; on route_4a's database this took 17 swaps and gave 70.3 to 89.7 ps (a trial of the stage on a copy).

Routing. The descriptor macros of lanes 2 and 3 stood flush one above the other, and the upper macro's lowest pin lies
0.048 um above its edge, so its wire broke M4 spacing to the macro below. The macro script keeps the rest macros' gap of
0.288 um (six M4 tracks) between them.

Reset. Hold repair had put three cells at the ``rst_n`` port (87 ps at the slow corner), in front of the port buffer and the
reset tree, so their delay lay on every reset path. Hold repair now sets the reset tree's nets and cells dont_touch while
it runs, so reset hold is mended at the registers, and the threshold swaps for hold skip the tree.

Hold. The hold repair before routing keeps 18 ps (it kept 10), and the repair after routing 4 ps, by slower thresholds
first. The clock trim stops when hold is under +3 ps in either mode or an ``rst_n`` path is under +38 ps at the slow corner.

Three more misses showed up on the way and were fixed in the same files, each rerunning only its own stage and those
after it:

* Hold repair after routing took its margin as seconds where the timer reads ps, so its swaps aimed at 0 ps, and the one
  endpoint under 4 ps took a hold buffer. The swaps now take the margin in ps. ``flow/repair_hold.tcl`` enters the keys
  of ``cts_repair`` and ``global_route``, whose procedures it touched are not called there, so their databases and the
  first detailed route were kept by rewriting those keys by hand instead of running the stages again.
* The first sign-off run of the base failed its electrical check: a reset net of 87 loads, driven by ``place16903``, read
  352 ps of slew against 320 ps on the extracted wires, and ``repair_design`` after routing has no estimate of the routed
  wires (EST-0027) and mended nothing. The repair after routing now gives a net still over the limit after the threshold
  swaps a buffer in front of the farther half of its loads (43 of 86 here), and the block is routed again.
* The clock trim met lane 0's back end 52 ps late behind leaves already at SLVT, and one SRAM group whose spread filled the
  window. The trim now climbs to the nearest branch buffer with a faster threshold left, moves an SRAM group on its trunk
  without turning back and narrows a wide group at a leaf, and mends hold again by threshold swaps after its own swaps,
  since a branch swap brought a key ingress register 16 ps earlier and a path into the key store missed hold by 0.9 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Result
   * - scan to detail_place
     - 231
     - 1.5
     - as run placed_4c, with the descriptor macros 0.288 um apart
   * - cts, scan_restitch
     - 322, 41
     - 2.0
     - 32 clock gates early in the first round (earliest -62.8 ps at the slow corner), none after five rounds and 65
       delay buffers (earliest -17.1 ps); SRAM groups 79.6 to 89.9 ps ahead at the fast corner on the estimate
   * - cts_repair
     - 219
     - 2.1
     - 755 cells to slower thresholds and 3,782 hold buffers at an 18 ps margin; setup -20.7 ps after hold repair, hold +16.6 ps
   * - global_route
     - 341
     - 3.3
     - no overflow (M2 35.7%, M3 35.3%, M4 29.4% of resources); setup -40.7 ps before repair, +80.0 ps after; hold +17.9
       ps on the estimate
   * - detail_route
     - 3,915
     - 33.4
     - no violation left
   * - route_repair, with the second whole route
     - 4,288
     - 34.2
     - extracted setup +19.8 ps and hold -1.7 ps; 5 threshold swaps for slew, one net split, 1 swap and 1 buffer for hold,
       then the whole block routed again (no marker); the second pass changed nothing: setup +19.2 ps, hold +6.3 ps
   * - clock_trim
     - 144
     - 2.8
     - 134 port registers over 45 ps before (worst +52.6 ps, lane 0's back end), none after (worst +38.6 ps at the fast
       corner); SRAMs 69.4 to 89.6 ps ahead at the fast corner; 10 swaps for hold; 36 threshold swaps in all, every wire
       kept; setup +19.2 ps, hold +4.9 ps (func) and +5.0 ps (shift), ``rst_n`` +83.4 ps
   * - finish, gds
     - 95, 14
     - 3.5
     - 80,313 placed cells, 10,946.1 um2 of cells (73,737 synthesized), 54.3% of the L with taps and macros

The two detailed routes took 65 and 71 minutes, each at about 34 GB, so the part's flow now takes about 2 h 40 min
from synthesis to GDS at 8 threads.

Sign-off
--------

``make perlite4-signoff THREADS=8 SIGNOFF_ARGS=--record`` on the final database of the build at commit b0c7ae5 (1,591 s
for the command's run)::

  SIGNOFF PASS perlite4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the goals (3 of 3, the outline's ``die_area_um2`` of 85,488.4 um2 among them), and ``runs/signoff.csv`` rewritten with
the part's row. The first sign-off run, on the base before the slew split and the later trim changes, ended SIGNOFF FAIL
with 25 passed: electrical (the reset net's slew, above) and the two ``signoff/pending`` rows that nothing failed under any
more (port skew and the M4 marker), which were then removed.

============================================ ==================== ====================
Figure                                       route_4a             route_4b
============================================ ==================== ====================
setup, slow corner (ps)                      +25.6 (``rst_n``)    +19.2 (scheduler)
hold, worst corner (ps)                      +0.5 (fast)          +4.9 (slow), +6.1 (fast)
port-register skew (ps)                      60.0                 38.4
``clk`` skew, slow corner (ps)               95.7                 74.4
``clk`` insertion, slow corner (ps)          487.9                485.7
SRAM offset, fast corner (ps)                76.3 to 113.9        69.4 to 89.6
router markers                               1                    0
static IR drop, VDD / VSS (estimates)        1.21% / 1.22%        1.21% / 1.15%
power on the workload (estimate, mW)         119.7                119.8
placed cells, cell area (um2)                78,182, 10,717.5     80,313, 10,946.1
============================================ ==================== ====================

The SRAM offset of 69.4 ps is 0.6 ps under the plan's window at one SRAM of lane 3's way group, and stays in
``signoff/pending`` (see README). No SRAM input has a hold buffer.

Clock latency by unit
---------------------

Mean clock arrival of each unit's registers against the mean of all 10,517 ``clk`` registers, slow corner, on the final
wires (a probe of the final database and SPEF, registers only)::

  unit                       route_4a: mean (min, max)   route_4b: mean (min, max)
  g_lane[0].u_lane_back      +18.1 (-2.3, +34.9)         -1.4 (-19.9, +17.8)
  g_lane[0].u_sorted_list    +13.3 (-21.3, +30.0)        -7.2 (-20.7, +19.9)
  g_lane[1].u_sorted_list    +3.1 (-60.8, +32.0)         +3.4 (-20.1, +22.6)
  g_lane[2].u_sorted_list    +6.7 (-46.7, +30.1)         +12.4 (-4.7, +30.9)
  u_key_store                -14.3 (-21.2, -5.0)         +11.3 (-1.2, +26.6)
  u_result_egress            -25.4 (-32.8, -17.7)        -27.2 (-34.7, -20.4)
  u_scheduler                -6.9 (-27.9, +26.7)         -10.2 (-26.2, +22.4)
  all registers, skew        95.7                        68.5

The route_4b column is from the final database of the first sign-off run, before the slew split and the last two trim
changes (skew 68.5 ps there; sign-off's figure on the final one is 74.4 ps). The early gated branches of lanes 1 and 2
(-60.8 and -46.7 ps) are gone, and lane 0's back end, late by up to 34.9 ps, is brought in by the trim.
