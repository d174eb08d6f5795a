route_9: both revisions from an empty build folder in one command of one commit (with eco_5)
=============================================================================================

Route_8 was built in two parts (commit 36a4860 up to the repair after routing, dea258f from the clock trim on). This run
built the same flow from a clean clone of commit bfe620f, with ``build`` linked to an empty folder, at 8 threads, in one
command started at 03:12 UTC::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

Between 4aa5403 (route_8's ECO goals) and bfe620f no file that a flow stage's key reads changed. The changes were
records, documents, the route of opened nets with the standing nets held (``flow/route_held.tcl``, read only by ``make
reroute-check``, runs/reroute_3) and ``flow/handoff.tcl``, which only the hand-off targets read: the abstract LEF is now
written to ``build/flow/abstract/``, since a copy of route_8's build stopped its GDS stream on a second ``perlite`` macro
read from the abstract beside the DEF. The same holds for the commits after bfe620f.

Stage times
-----------

From ``build/flow/times.txt`` (seconds, wall clock). Other work ran on the machine beside this run (runs reroute_3), and
the detailed route was held at its start for 1,551 s while a sign-off run of that work took the memory; its figure holds
that wait.

============================ ======== ============================ ========
Stage                        Time     Stage                        Time
============================ ======== ============================ ========
synthesis                    59.0     clock tree                   192.5
scan, floorplan, macros,     5.0      scan restitch                36.2
pins, taps, grid
global placement             107.4    repair after the tree        117.7
scan stitch                  2.9      global route                 120.2
repair after placement       35.0     detailed route               4,493.3 (1,551 of it held)
detailed placement           17.5     repair after routing         3,480.5 (second route inside)
clock trim                   90.6     fill and final database      61.0
GDS                          8.9      ECO (eco_5)                  126.4
ECO GDS                      9.0
============================ ======== ============================ ========

The two sign-off runs then ran side by side for about 20 minutes (the slowest check, the base's DRC, 1,047 s), and the
project's own checks on both final databases for about 11 minutes; the command ended at 06:14 UTC.

Results
-------

Every stage repeated route_8's. The repair after the tree inserted 916 hold buffers and global routing's repair 87; the
detailed route took seven passes (17,725, 2,514, 1,596, 47, 1, 1, 0 markers); the repair after routing swapped two cells
for hold, left 2.9 ps on the scan input of lane 0's ``key_c4[76]``, inserted 3 hold buffers and 9 more with the 5 ps
margin, and routed the whole block again (eight passes: 17,701, 2,416, 1,525, 27, 4, 3, 3, 0 markers); the clock trim made
8 threshold swaps, worst port register +44.3 ps from the mean, setup +3.56 ps and hold +5.08 ps in both modes. The final
databases' DEF files equal route_8's and eco_4's byte for byte (``cmp``), so every figure of runs route_8, eco_4 and cells_3
stands for this build.

ECO (eco_5)
-----------

The ECO stage repeated eco_4: at 1,000 ps the base missed setup by 36.44 ps (TNS -820.23 ps), the round made 54 threshold
swaps (51 LVT and 3 RVT to SLVT), every routed net kept its wires, setup +10.06 ps and hold +5.08 ps in both modes on the
flow's extraction. Runs/eco_4 gives its worst paths, moves by kind and figures; they hold for eco_5.

Sign-off
--------

Both sign-off runs of ``make signoff`` passed, and so did the project's own checks on both final databases (scan shift
simulation, four-state reset simulation, both failing on damaged netlists, SLVT share, floorplan and chain check)::

  SIGNOFF PASS perlite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS perlite_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  signoff: every check passed

The run wrote ``runs/signoff.csv`` again (``--record``) with the same content as route_8's. The base's figures: setup
+3.6 ps and hold +5.1 ps in both modes at the slow, typical and fast corners, clock latency 470.5 ps and skew 81.7 ps at
the slow corner, the worst port register 44.2 ps from the mean, power 90.9 mW (estimate), 57,817 synthesized cells, 8,462
um2 of cells, mutants 28 of 30 and 18 of 20 caught (the way SRAM enable's mutant survived in the control set, as in
route_8). The ECO's: setup +10.1 ps and hold +5.1 ps at 1,000 ps, power 93.1 mW (estimate), 54 cells changed and
0.005 um2 added, the frozen check against the base passed.

``signoff run signoff/perlite.toml --release`` and ``signoff run signoff/perlite_eco.toml --release`` then ran side by
side on the same build, in the same clone, each with its own ``--out``::

  SIGNOFF PASS perlite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS perlite_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The base's release run counts the record check against ``runs/signoff.csv``. ``signoff lock`` in the project's checkout
gave LOCK PASS. These are release 1.0's verdicts.

Not checked
-----------

The cause of the late leaves in lane 0's back end was not traced (runs/route_8). The run's stage times are not a clean
measure of the flow's speed, since other work shared the machine.
