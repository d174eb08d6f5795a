eco_5: threshold swaps to 1,000 ps on route_9
=============================================

The ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``, unchanged since commit 48badf9) ran on route_9's final
database at 8 threads, in the clone at commit bfe620f, as part of the one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` of run route_9. The stage took 126 s. Route_9's final database equals route_8's, and this round
repeated eco_4 move for move; runs/eco_4 describes the worst paths before the round (lane 0's descriptor SRAM address
behind an early SRAM clock, and the scheduler's pair-stage priority compare) and the 54 swaps by kind.

Goals
-----

``signoff/perlite_eco.toml`` holds the goals recomputed from route_8's counts (commit 4aa5403), which are route_9's: at
most 3,014 of 60,291 cells changed (5%) and 84.61 um2 of 8,461.95 um2 added (1%), SLVT at most 35% of the cells. Clock
buffers may only be resized; the outline, pins, macros, grid and clock-tree structure are frozen.

The round
---------

From the stage's log::

  eco: before the round
  worst slack max -36.44
  worst slack min 5.08
  tns max -820.23
  eco: 54 threshold swaps
  eco: threshold swaps L to SL: 51
  eco: threshold swaps R to SL: 3
  eco_apply: 54 threshold swaps, 61613 of 61613 routed nets keep their wires
  eco_apply: hold in mode shift 5.08 ps
  eco_apply: hold in mode func 5.08 ps
  eco_apply: after the round
  worst slack max 10.06
  worst slack min 5.08
  tns max 0.00

By kind: 0 buffers added, 0 cells moved, 0 resized, 54 threshold swaps, 0 nets rerouted, no clock cell changed. The
final DEF equals eco_4's byte for byte.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at bfe620f (run route_9) ran ``signoff run
signoff/perlite_eco.toml`` on ``7_eco``::

  SIGNOFF PASS perlite_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with ``eco_changed_cells`` 54 (at most 3,014), ``eco_added_area_um2`` 0.005 (at most 84.61), setup +10.1 ps and hold
+5.1 ps at 1,000 ps in both modes at every corner, the sustained workload at 2.000 cycles per key, the frozen check
against ``6_final`` and the equivalence and RTL checks passed (24 of 28,381 points on random cycles, as in every run),
power 93.1 mW (estimate). The project's own checks passed on ``7_eco``. The release run on the same build::

  SIGNOFF PASS perlite_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
