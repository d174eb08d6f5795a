route_4: wider margins at global route, repair after routing, first clean sign-off of the command's checks
==========================================================================================================

The flow ran in an empty build folder at 8 threads: synthesis through detailed routing from commit 0dd4f46, and the repair
after routing, finish and GDS from commit 2ef7dbb. The stage keys of all stages matched in a clean checkout of 2ef7dbb,
so the database is that commit's. ``make signoff`` then ran from that clean checkout.

Global route: margins from route_2 and route_3
----------------------------------------------

Route_3 read hold 32.5 ps worse on the extracted wires than on global routing's estimate (+8.76 against -23.77 ps), and
route_2 missed the slew limit on nets that routing lengthened. The repair at global route therefore kept a hold margin of
20 ps (10 before) and a slew margin of 20% of the limit (none before). Global routing had no overflow (M2 to M4 at 29 to
35% use). Before and after its repair::

  before repair
  worst slack max -55.89
  worst slack min -23.64
  [INFO RSZ-0038] Inserted 23 buffers in 12 nets.
  [INFO RSZ-0032] Inserted 5516 hold buffers.
  worst slack max 2.83
  worst slack min 13.78

The setup miss before repair was an SRAM address (lane 2's descriptor, ``addr_in[4]``), mended by 21 resized cells and 3
buffers. The cost was large: 5,516 hold buffers on top of the 5,428 that the repair after the tree had put in, 70,119
cells in all (64,941 in route_3), and 2,443 s for the stage (about 300 s in route_3). Of the 10,944 hold buffers, none
drives an SRAM input (a count by name over the database, not committed); they sit on register-to-register and scan paths.
This is listed as a weakness in the README: a margin cut to what the extraction needs would save most of them.

Detailed route
--------------

The router converged to no marker in 4,580 s, 28.9 GB at its peak::

  [INFO DRT-0199]   Number of violations = 17695.
  [INFO DRT-0199]   Number of violations = 2289.
  [INFO DRT-0199]   Number of violations = 1607.
  [INFO DRT-0199]   Number of violations = 38.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

Repair after routing: first attempt stopped
-------------------------------------------

The repair stage of commit 239f23c extracted the routed wires in a session of its own and read, under the flow's
constraints (``scan_en`` free)::

  worst slack max 18.06
  worst slack min -28.51
  tns min -241.35
  [INFO RSZ-0046] Found 33 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -28.510 | -241.347 | u_axi_front.write_address[15]$_DFFE_PP_/SE
  [INFO RSZ-0032] Inserted 6 hold buffers.
  route_repair: 6 cells new or changed, 12 nets to route again

No slew miss was found. The incremental router then reported on its first pass over the block::

  [INFO DRT-0199]   Number of violations = 691.
  Viol/Layer          M1     V1     M2     V2     M4
  Metal Spacing      267      0    395      0      0
  Short                0      1      4      2      2

and its second pass still held 676 at 80% after 20 minutes, so the stage was stopped. The markers lie in M1 and M2, far
more than 12 nets can explain; the cause was not found, and an ECO that reroutes nets on this database will meet it again.
Route_3's attempt, which extracted in the same session, had reported 819,478, so extracting apart removed most of them.

Diagnosis: the 33 misses were all on ``scan_en``'s tree. Sign-off holds ``scan_en`` at 0 in func and at 1 in shift, so it
never times that tree. With the two mode files read over the same extraction (a session outside the flow), hold was
+5.85 ps in both modes and no slew limit was broken.

Fix (commit 2ef7dbb): the stage repairs hold with ``scan_en`` at each mode's value and no margin, since this extraction
read hold within 0.3 ps of sign-off's in route_2. On route_4 it found nothing to repair, and the routed wires stand::

  route_repair: hold in mode func
  worst slack min 5.85
  [INFO RSZ-0033] No hold violations found.
  route_repair: hold in mode shift
  worst slack min 5.85
  [INFO RSZ-0033] No hold violations found.
  route_repair: no net changed, the routed wires stand

Sign-off
--------

``make signoff`` from a clean checkout of 2ef7dbb with ``--record``: every check of the command passed in both modes at
the three corners but four, each of which failed only because its pending row was stale::

  FAIL  electrical   13 of 14 items passed, 587 s
        fail pending/*: nothing fails under the pending row perlite:electrical: remove the row
  FAIL  slack        36 of 37 items passed, 598 s
        fail pending/*: nothing fails under the pending row perlite:slack: remove the row
  FAIL  routing      6 of 7 items passed, 1283 s
        fail pending/*: nothing fails under the pending row perlite:routing: remove the row
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row perlite:record: remove the row
        note: 13 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL perlite (not signed off): 24 passed; failed: routing, slack, electrical, record; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults

The project's own scripts in the same run::

  scan_shift_sim: PASS
  reset_xsim: PASS
  dft_selftest: PASS
  slvt_share: SLVT 0.0% of 70119 cells, at most 35% allowed
  utilization over the L: 54.9% (cells 9145 um2, taps 185 um2, macros 17309 um2, L 48500 um2)
  check_floorplan: passed

The rows were removed and ``runs/signoff.csv`` committed (commit 3881ed6). The floorplan check had printed 96.7% as the
placed utilization of the final database, since it counted fill cells; it now leaves them out (54.9%).

===================================== ==========================================
Figure (sign-off, route_4)            Value
===================================== ==========================================
setup slack, worst mode and corner    +18.1 ps (func, slow)
hold slack, worst mode and corner     +5.8 ps (fast)
clock skew, latency, slew             107.3 ps, 627.5 ps, 41.8 ps
registers at ports from their mean    32.2 ps (bar 5% of the period, 52 ps)
power (estimate, SRAMs typical only)  91.1 mW, of which SRAMs 75.6 mW
static IR drop (estimate)             1.58%
wire length, vias                     592,249 um, 724,514
placed cells, cell area               70,119, 9,145 um2
router markers, judged DRC markers    0, 0 (the deck ran on 138 of 690 windows)
===================================== ==========================================

Clock report on the final database (``make final-clock-report``)::

  clk    slow      8598      582.7      526.4      633.7      107.3
  clk    fast      8598      334.1      302.4      382.2       79.8
  aclk   slow       130      627.5      622.7      632.6        9.9
  sram clock offset, fast: 73.9 to 95.7 ps ahead of the registers' mean early arrival of 312.9 ps
  sram input hold, fast: 2064 inputs timed of 2064, worst 65.8 ps, 0 negative
  hold buffers on sram input nets: 0, on 0 of 2064 inputs

Stage times at 8 threads
------------------------

=================== ========
Stage               Time (s)
=================== ========
synthesis           102
global placement    158
clock tree          440
repair after tree   181
global route        2,443
detailed route      4,580
repair after route  153
finish              104
GDS                 16
=================== ========

Sign-off after the rows were closed
-----------------------------------

``make signoff`` then ran again from a clean checkout of commit 3881ed6, on the same database (every stage key matched)::

  PASS  slack        36 of 36 items passed, 534 s
  PASS  electrical   13 of 13 items passed, 532 s
  PASS  routing      6 of 6 items passed, 1141 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS perlite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable in a bare checkout, which has no locked limits beside it to compare; ``signoff lock`` in the working
checkout gave LOCK PASS. The project's own scripts passed again in the same run (scan shift, reset, DFT self-test, SLVT
share, clock report, floorplan check).
