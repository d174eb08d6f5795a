ready_2: revision 1.2's layout on revision 1.1's base, built again
=================================================================

In the checkout's own build folder, emptied first, ``make base-1.2 eco-1.2 THREADS=8`` ran from commit 1ed360f: release
1.0's stages from synthesis, revision 1.1's base, then revision 1.2's stages. ``flow/ready_route.tcl`` was changed while
release 1.0's stages ran, before its stage started (commit 10af804, from run ready_1). Beside it ran a CI run at 6 threads
(the first 37 minutes), runs ready_1 at 4 and 6 threads, and revision 1.1's ECO and hand-off folders.

Release 1.0 and 1.1 as before
-----------------------------

Release 1.0's ``6_final.def`` equals ``runs/release_1_0.sha256``. The held route of revision 1.1's clear is known to end
with held corners too close and to give way to the whole block's route (runs clear_1 and release_1_1), so make was stopped
when ``clear_route`` started, the whole route was run by hand with the stage's own script (``openroad -threads 8 -exit
flow/clear_route_block.tcl`` with ``FLOW_DIR=build/flow11``), and make was started again; the stage's key was unchanged,
so make took the written database. Revision 1.1's final DEF files equal release 1.1's (sha256 ``ad393232...`` for
``6_final.def`` and ``8292c685...`` for ``7_eco.def``; ``make eco-1.1 THREADS=8``).

======================= ========== ======================= ==========
Release 1.0 stage       Time (s)   Revision 1.1 stage      Time (s)
======================= ========== ======================= ==========
synth                   139        clear_edit              56
scan to grid            12         clear_route (whole)     4,693
global_place            205        clear_repair            143
scan_stitch, repair     67         clear_finish            112
detail_place            34         eco11                   232
cts, scan_restitch      428
cts_repair              217
global_route            264
detail_route            4,743
route_repair            5,611
clock_trim, finish      305
======================= ========== ======================= ==========

Every stage ran about half as long again as in run release_1_1 (release 1.0's stages 12,026 s against 8,273 s), on the
same thread count and with the same results.

Crossings of release 1.1
------------------------

``make handoff-1.1 eco-handoff-1.1 THREADS=4`` wrote revision 1.1's hand-off folders, and ``make crossing-slack`` on each
(with the folder's SPEF, the flow's extraction) gave::

  base, slow: clk to aclk setup 469.7 ps hold 32.8 ps, aclk to clk setup 188.2 ps hold 63.7 ps
  base, fast: clk to aclk setup 672.6 ps hold 31.1 ps, aclk to clk setup 570.1 ps hold 0.6 ps
  eco,  slow: clk to aclk setup 429.7 ps hold 32.8 ps, aclk to clk setup 148.2 ps hold 63.7 ps
  eco,  fast: clk to aclk setup 632.6 ps hold 31.1 ps, aclk to clk setup 530.1 ps hold 0.6 ps

so ``s_axi_aclk`` may arrive up to 32.8 ps (slow) and 31.1 ps (fast) after ``clk``, and 63.7 ps (slow) and 0.6 ps (fast)
before it, in both revisions.

Revision 1.2's stages
---------------------

``ready_edit`` (50 s) gave the edit of runs ready_0 and ready_1: ``rst_n`` from ``net11953``, 3 new cells placed at most
0.594 um from their first places, 1,584 fill cells taken out, 7 nets opened.

``ready_route`` opened the flagged held nets round by round, as in run ready_1, but here they did not settle::

  ready_route: round 1, 7 nets, 0 markers, 9 held nets flagged, 108 s
  ready_route: round 2, 16 nets, 0 markers, 6 held nets flagged, 228 s
  ready_route: round 3, 22 nets, 0 markers, 2 held nets flagged, 360 s
  ready_route: round 4, 24 nets, 0 markers, 1 held nets flagged, 499 s
  ready_route: round 5, 25 nets, 0 markers, 3 held nets flagged, 621 s
  ready_route: round 6, 28 nets, 0 markers, 7 held nets flagged, 812 s
  ready_route: round 7, 35 nets, 0 markers, 6 held nets flagged, 1038 s
  ready_route: round 8, 41 nets, 0 markers, 18 held nets flagged, 1317 s
  ready_route: the held route did not finish clean, the block is routed again

The stage then routed the whole block from its guides (``flow/ready_route_block.tcl``), from 08:23 on the build's clock.
That route and the stages after it (``ready_repair``, ``ready_finish``, ``eco12`` and both GDS files) had not ended when
this record was written; no timing, sign-off or hand-off of revision 1.2 is known from this run.
