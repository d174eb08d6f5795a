eco_6: threshold swaps to 1,000 ps on the 1.1 base
====================================================

The timing ECO stage of release 1.0 (``flow/eco.tcl`` and ``flow/eco_apply.tcl``, unchanged since commit 48badf9) ran as
make's stage ``eco11`` on the 1.1 base's final database (``FLOW_DIR=build/flow11``) at 8 threads. It ran first in run clear_1
(build folder copied from route_9, commit 47f8501, 145 s) and again in the clean build of run release_1_1, where it repeated
clear_1's round move for move (runs/release_1_1). The log lines below are from run clear_1.

Goals
-----

``signoff/perlite11_eco.toml`` holds the goals recomputed from the 1.1 base's counts (commit a3e7fcd): the 1.1 base has
60,625 cells (release 1.0's 60,291 and the clear's 334) and 8,492.80 um2 of cells, so at most 3,031 cells changed (5%) and
84.92 um2 added (1%). SLVT stays at most 35% of the cells, and clock buffers may only be resized. The ``[frozen]`` table
holds the ECO against ``build/flow11/6_final.odb``: ports, pins, pin order, outline, clock tree, placement and the grid
layers M8, M9, V7 and V8.

Worst paths before the round
----------------------------

At 1,000 ps the 1.1 base missed setup by 32.09 ps (TNS -807.21 ps), hold +0.57 ps. The worst endpoints of ``clk``::

  g_lane[0].u_lane_front.u_desc.u_macro/addr_in[4] (fakeram7_64x256)          -32.09
  u_scheduler.g_context[1].g_pair[1].first_prio[9]$_DFFE_PP_/D               -26.19
  g_lane[0].u_lane_front.u_desc.u_macro/addr_in[0] (fakeram7_64x256)          -25.66
  g_lane[1].u_lane_front.u_desc.u_macro/addr_in[0] (fakeram7_64x256)          -24.79
  g_lane[2].u_lane_front.u_desc.u_macro/addr_in[0] (fakeram7_64x256)          -24.53
  u_scheduler.g_context[7].g_pair[1].first_prio[15]$_DFFE_PP_/D              -22.88
  u_scheduler.g_context[0].g_pair[1].first_prio[9]$_DFFE_PP_/D               -22.78
  u_csr.probe_count[0]$_SDFFE_PN0P_/D                                         -21.93
  u_csr.wasted_count[0]$_SDFFE_PN0P_/D                                        -21.34
  u_csr.wasted_count[32]$_SDFFE_PN0P_/D                                       -21.31

The descriptor SRAMs' address and the scheduler's pair-stage priority compare are release 1.0's worst paths (runs/eco_4).
The counters' bit 0 is new among them: the clear adds a gate at each counter bit's D pin, and bit 0 also takes the event
term of the clear's cycle. ``aclk``'s worst endpoint kept 429.7 ps.

The round
---------

From the stage's log::

  eco: 48 threshold swaps
  eco: threshold swaps L to SL: 45
  eco: threshold swaps R to SL: 3
  eco_apply: 48 threshold swaps, 61947 of 61947 routed nets keep their wires
  eco_apply: hold in mode shift 0.57 ps
  eco_apply: hold in mode func 0.57 ps
  eco_apply: after the round
  worst slack max 10.32
  worst slack min 0.57
  tns max 0.00

By kind: 0 buffers added, 0 cells moved, 0 resized, 48 threshold swaps (45 LVT and 3 RVT to SLVT), 0 nets rerouted, no
clock cell changed.

================================= ============== ==============
Figure (flow's extraction)        before         after
================================= ============== ==============
setup WNS at 1,000 ps, slow       -32.09 ps      +10.32 ps
setup TNS                         -807.21 ps     0
hold WNS, fast, both modes        +0.57 ps       +0.57 ps
SLVT cells                        75 (0.1%)      123 (0.2%)
================================= ============== ==============

Sign-off
--------

``signoff run signoff/perlite11_eco.toml`` (run clear_1, with ``--record``): SIGNOFF PASS, 29 passed, with 48 cells changed
of 3,031 allowed, 0.006 um2 added of 84.92, setup +10.3 ps and hold +0.6 ps at 1,000 ps in both modes at every corner, the
sustained workload of the 1.1 bench at 2.0 cycles per key, the frozen check against the 1.1 base, ``equiv`` (6 of 6, every
point proved against the synthesis of the patched RTL) and ``rtl`` (24 of 28,381 points on random cycles, as in every run)
passed; 93.1 mW (estimate). The project's own checks passed on ``7_eco`` of the 1.1 revision (scan shift, reset simulation,
SLVT share, floorplan and chains). The release run's verdicts are in runs/release_1_1.

Open
----

- Hold stays at +0.57 ps, the 1.1 base's figure (the ``ID`` term's path); the round touches setup only.
