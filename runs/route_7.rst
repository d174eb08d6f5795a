route_7: route_6's commit rebuilt from an empty folder in one run
=================================================================

Route_6 was signed off at commit 610c668, but its stages up to the detailed route had been built at an earlier commit
with the same keys. This run built commit 44859cc, whose flow equals 610c668's, from a clean clone with ``build`` linked
to an empty folder, in one command at 8 threads::

  make signoff THREADS=8 SIGNOFF_ARGS=--record

It ran on a machine of the same kind with the same tool versions, started at 20:15 and ended with the own checks at
22:33, 2 h 18 min in all.

Result
------

Every figure that the flow prints came out as in route_6: 830 SI hold misses before the restitch and 10 after, 2,202
hold buffers after the tree and 146 at global route, setup +6.34 ps and hold +10.01 ps on global routing's estimate, the
detailed route in seven passes (17,414 to 0 markers), one hold buffer at the head of a scan chain and 11 from the 5 ps
margin in the repair after routing, the second route to 0 markers, one threshold swap in the second pass, seven leaf
buffers in the clock trim and 77 swaps in the ECO. Both sign-off runs wrote the same 13 and 15 figures to
``runs/signoff.csv`` as route_6 and eco_3, so the file did not change::

  SIGNOFF PASS perlite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS perlite_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks passed on both final databases (scan shift, four-state reset, the damaged-netlist self-test,
SLVT share, cell report, clock report, floorplan and chain check)::

  signoff: every check passed

Stage times
-----------

At 8 threads. The machine was faster than route_6's, and from the repair after routing on, trials of the hold repair
(runs/hold_1) ran beside it at 6 threads.

=================== ======== ==============
Stage               route_7  route_6
=================== ======== ==============
synthesis           53 s     113 s
global placement    94 s     222 s
clock tree          169 s    378 s
scan restitch       27 s     64 s
repair after tree   81 s     198 s
global route        142 s    306 s
detailed route      2,393 s  5,361 s
repair after route  3,236 s  5,818 s
  of it second route 2,878 s 5,083 s
clock trim          82 s     134 s
finish              79 s     125 s
ECO                 147 s    260 s
sign-off, both      about 17 min
=================== ======== ==============

The detailed route peaked at 28.4 GB and the second route at 28.5 GB.
