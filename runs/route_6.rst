route_6: clean rebuild of the base and the ECO, and sign-off of both
=====================================================================

Route_5 failed sign-off on one item: a port register clocked 57.8 ps ahead of the registers' mean at the slow corner,
over the 52 ps bar (runs/route_5). This run rebuilt both revisions from a clean checkout and an empty build folder, at a
pinned 8 threads, with the tree's fix for that register, and ran the whole sign-off of both. After three repair runs
that gave no sound database, the repair after routing was changed to route the whole block again, a clock trim stage was
added, and ``make signoff`` at commit 610c668 gave SIGNOFF PASS for the base and for the ECO (eco_3).

How it was run
--------------

A clone of commit a82052c was made outside the working copy, with ``build`` linked to an empty folder. One script ran, in
order::

  make global_route THREADS=8
  flock <router lock> make detail_route THREADS=8
  make signoff THREADS=8 SIGNOFF_ARGS=--record

The lock keeps a second detailed route on the machine from running beside this one; it changes nothing in the flow.
While the detailed route ran, the clone was moved forward to commit 48badf9, whose only flow change is the ECO stage's
report of the paths before its round; every stage key up to the detailed route is the same at both commits, so nothing
that had been built was built again. ``make signoff`` runs the stages after the detailed route, the ECO and both GDS
files, then both sign-off runs side by side and the project's own checks on both final databases.

The repair after routing failed or was stopped, and each fix to it was committed and the clone moved forward to it
(7aa0c38, 3ef8aa2, a71164b, aaa2db6) before the stage ran again as ``flock <router lock> make route_repair THREADS=8``
followed by the same ``make signoff``. Those commits change only the repair stage and its router procedure, so the
detailed route's database stayed the one built at a82052c.

Registers on branch nets
------------------------

The tree builder left two registers on nets that also drive the next level's buffers, in route_4 and route_5 alike:
``result_hit`` of lane 1 and ``key_c4[156]`` of lane 2. Each was clocked one buffer earlier than its neighbours; in route_5
the second was 57.8 ps ahead of the mean at the slow corner. The clock tree stage now moves every register that it finds
on such a net to the leaf net of the nearest buffer below it, and fails when one is left::

  cts: g_lane\[1\].u_lane_back.result_hit$_DFF_P_ moved from clknet_6_61__leaf_clk_regs to clknet_leaf_213_clk_regs
  cts: g_lane\[2\].u_lane_back.key_c4\[156\]$_DFF_P_ moved from clknet_6_46__leaf_clk_regs to clknet_leaf_384_clk_regs
  cts: 2 registers moved from branch nets to leaf nets

The stage's final test, run by itself on route_4's tree (``4_1_cts.odb``), failed as it should, and passed on this run's::

  Error: branch_check.tcl, 43 cts: 2 registers on branch nets, such as g_lane\[1\].u_lane_back.result_hit$_DFF_P_
  no register on a branch net

Stages up to the detailed route
-------------------------------

Stage times at 8 threads, beside other work on the machine (a router investigation at 6 threads and a trial of the ECO
stage at 4), so each is slower than route_5's:

=================== ======== ==================
Stage               Time (s) route_5 (s)
=================== ======== ==================
synthesis           113
global placement    222
clock tree          378      266
scan restitch       64       52
repair after tree   198      127
global route        306      187
detailed route      5,361    4,136
=================== ======== ==================

The scan restitch and the repairs gave route_5's figures to within a few buffers: 830 SI hold misses before the restitch
and 10 after, 2,202 hold buffers after the tree (2,198) and 146 at global route (155), no overflow (20.23% of the
capacity used), setup +6.34 ps and hold +10.01 ps on global routing's estimate. The detailed route converged to no marker
in seven passes (17,414, 2,511, 1,635, 38, 2, 2, 0), 27.9 GB at its peak.

Repair after routing
--------------------

On the extraction of the routed wires the base missed setup by 50.8 ps on the descriptor SRAM addresses of lane 1 (route_5:
8.9 ps) and hold by 19.0 ps at the head of a scan chain::

  before repair
  worst slack max -50.82
  worst slack min -18.95
  tns max -193.26
  tns min -36.03

Seventeen threshold swaps brought setup to +2.84 ps. Ten threshold swaps for hold left the chain head
``g_lane[0].u_lane_back.key_c4[76]`` at -11.18 ps with no cell left to swap on its path from ``scan_in``, which took two
hold buffers, and one pin missed its slew limit (328.9 ps against 320 ps), which took one buffer. So for the first time
the stage had to route nets again on the routed database.

The first run of the stage called ``detailed_route`` directly, which on a routed database meets the stored-wire markers of
runs reroute_1 and reroute_2; it was stopped at 10% of its first pass. Run reroute_2 traced those markers to the clock
tree's double-spacing rules, which the router applies on reading to the clock wires' pieces next to their pins that the
main route drew at the default rule. The stage now routes through ``route_opened_nets`` (``flow/reroute.tcl``), which
sets aside the guides and the clock rules of every standing net while the router runs, opens only the nets of new, moved
or resized cells (a threshold swap keeps its nets' wires), and gives the router three passes an attempt. Nets that a
router error or a marker names are opened too and the route runs again, at most four times. The first run in this form
(7aa0c38) stopped on the router's DRT-1231 error, whose text held only its code; the pin is now read from the router's
log. The run at 3ef8aa2::

  route_repair: 30 cells new or changed, 6 nets to route again
  [ERROR DRT-1231] Pin g_lane\[1\].u_lane_back.key_c4\[104\]$_DFF_P_/SE does not have access point
  route_repair: attempt 1 ended with a pin without access; 1 more nets opened
  [INFO DRT-0199]   Number of violations = 117.
  [INFO DRT-0199]   Number of violations = 51.
  [INFO DRT-0199]   Number of violations = 51.
  route_repair: attempt 2 ended with 51 markers; 101 more nets opened
  [INFO DRT-0199]   Number of violations = 406.
  [INFO DRT-0199]   Number of violations = 60.
  [INFO DRT-0199]   Number of violations = 55.
  route_repair: attempt 3 ended with 51 markers; 101 more nets opened

No M1 marker and no M2 spacing marker of the stored-wire kind appeared: after the first pass of attempt 2 the 117
markers were shorts, end-of-line and cut-spacing markers on M2 to M4 around the opened nets. Each pass still visited
the whole block (7.5 to 8 min at 8 threads, 29 to 31 GB). The 51 markers that stayed named ``net14487`` in 43 of them
and ``net11302`` in 8: ``net11302`` is the net of 37 pins whose slew the buffer mended, and ``net14487`` the new net that
the buffer drives. The fourth attempt, which would have routed the same nets again, was stopped in its first pass (158 markers at 30%).

The stage now mends a slew miss first by a faster threshold on the net's driver, in the same outline, and buffers only
what that leaves.

With that, the stage swapped one driver for slew (``place11302``, ``BUFx5`` LVT to SLVT, for the 37-pin net), 17 cells
for setup and 10 for hold, put in one hold buffer at the chain head (two in the first run), and routed the opened nets to no marker::

  slew swap: place11302 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL for _092401_/C
  route_repair: 1 threshold swaps for slew
  route_repair: 10 threshold swaps for hold
  route_repair: 29 cells new or changed, 2 nets to route again
  [ERROR DRT-1231] Pin g_lane\[1\].u_lane_back.key_c4\[104\]$_DFF_P_/SE does not have access point
  route_repair: attempt 1 ended with a pin without access; 1 more nets opened
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 0.
  route_repair: 3 nets routed again in 2 attempts, no marker

The router's error names the same untouched scan-enable pin as in the first run, which had no buffer near it, so the
new cells did not cause it; why that pin loses its access point on reading was not found. The ten markers after the
second attempt's first pass (eight rechecks and two shorts on M2 to M4) were cleared in its second pass. The stage took
1,802 s, of which the router's passes took about 30 min: each still visits the whole block.

The database was not sound. The flow's final report read hold at -49.01 ps (TNS -70.00 ps), and the ECO stage stopped on
a hold miss of 7.76 ps in the shift mode at lane 0's ``key_c4`` registers, which the repair had met. A comparison of every
net's stored wire between ``5_2_route.odb`` and ``5_3_route_repair.odb`` (a session outside the flow) found 337 standing
nets with other wires and 82 with none, among them ``net11302``, a leaf net of the register tree
(``clknet_leaf_139_clk_regs``) and nets of lane 1's descriptor. With their guides taken out, the router had ripped up
standing nets near its markers and, having no guide for them, left them unrouted, which it does not count as a marker.

``route_opened_nets`` now leaves every net's guides in place and sets aside only the clock rules, and the stage fails
when a net of two or more pins holds no wire after the route. That test, run by itself on the database above, failed as
it should, and passed on the main route's database::

  Error: unrouted.tcl, 7 route_repair: 82 nets without a wire after the route, such as _004895_
  every net has a wire


Third run of the repair, every guide kept
-----------------------------------------

On the same routed database, with the same swaps and the one hold buffer, the stage ran with every net's guides in place
and only the clock rules set aside. The first pass over the whole block now found markers again, and the scan-enable pin
lost its access point as before::

  Completing 30% with 139 violations.
  Completing 50% with 191 violations.
  Completing 80% with 310 violations.
  [ERROR DRT-1231] Pin g_lane\[1\].u_lane_back.key_c4\[104\]$_DFF_P_/SE does not have access point
  route_repair: attempt 1 ended with a pin without access; 1 more nets opened
  [INFO DRT-0199]   Number of violations = 671.
  Viol/Layer          M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0     27      0     19      0
  EOL                 17      0      6      0     22      0      1
  Metal Spacing        8      0     26      0     12      0      1
  Recheck             25      0     13      0      6      0      1
  Short               61      2     91      0     98      0      4
  eolKeepOut          99      0     54      0     75      0      3

With every clock rule of the standing nets off, the markers at 30% of the first pass came to 139, where reroute_2 had
counted 286 on route_5's database with every rule in place and 153 with half the rules off. The databases differ, so the
comparison is rough, but the clock rules explain only part of the stored-wire markers, and the rest have a cause that
was not found. The reroutes without the standing nets' guides had shown none of them in their first passes; why was not
established. None of the 671 markers after the second attempt's first pass is on M1; they
are shorts and end-of-line markers on M2 to M4, where that attempt routes the scan-enable net again. Its three passes
ended at 333, 319 and 310 markers, and the third attempt opened the 546 nets that they name::

  route_repair: attempt 2 ended with 310 markers; 546 more nets opened

Fourth run: the whole block routed again
----------------------------------------

Since no route of the changed nets alone converged on the routed database, the stage was changed (commit 7d04f96): when
its first pass needs more than threshold swaps, it repairs hold with a margin of 5 ps (so that the new route's shifts
do not bring back a miss that only a buffer could mend), legalizes the new cells, closes the incremental global route,
and ``flow/route_again.tcl`` takes every wire out, keeps every net's guides and routes the whole block with the main
route's layers, rules and settings. It fails on any marker or any net without a wire. A second pass then extracts the new
route and may only swap thresholds. The clone was moved to 7d04f96 and ``make route THREADS=8`` ran; only the repair's
key had changed, so every earlier stage stayed as built from the empty folder at a82052c.

First pass, on the main route's extraction (the same as in the runs above)::

  before repair: worst slack max -50.82, min -18.95
  route_repair: 1 threshold swaps for slew
  setup: 17 threshold swaps, -50.816 to +2.843 ps
  route_repair: 10 threshold swaps for hold
  hold in mode func: -11.18 ps at g_lane[0].u_lane_back.key_c4[76]/SI, 1 hold buffer
  route_repair: 4 changes beyond threshold swaps, the block is routed again
  hold with 5 ps margin: 17 endpoints, 11 hold buffers, worst hold +5.26 ps
  route_repair: 46 cells new or changed, 35 nets changed
  route_again: wires of 62851 nets taken out

The full route converged in seven passes (17,713, 2,400, 1,635, 27, 2, 2, 0 markers), 1 h 25 min at 8 threads, 29.1 GB at
its peak, against 17,414, 2,511, 1,635, 38, 2, 2, 0 and 1 h 29 min for the main route::

  route_again: no marker, every net has a wire

The second pass, on the new route's extraction, needed one threshold swap (``place8312``, BUFx2 L to SL) on a scheduler
path at -6.02 ps::

  before repair: worst slack max -6.02, min 5.84
  route_repair: 1 threshold swaps, 62964 of 62964 routed nets keep their wires

The whole stage took 5,818 s. The first database of route_6 from the committed flow followed: setup +3.60 ps and hold
+5.84 ps at 1,040 ps in the finish stage's report.

Sign-off on port skew and the clock trim
----------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on that database (commit 7d04f96) gave SIGNOFF OPEN for the base and
SIGNOFF FAIL for the ECO, each on one item of ``clocks`` alone; every other check passed, and so did the project's own
checks::

  base: fail port_skew/func/SS/clk: 0.05243 ns (at most 0.052), g_lane[0].u_lane_back.key_c4[76]$_DFF_P_/CLK at 0.5225,
        mean 0.47; 1 of 1533 port registers over
  eco:  fail port_skew/func/TT/clk: 0.050058 ns (at most 0.05), ... 1 of 1533 port registers over
        fail port_skew/func/SS/clk: 0.05243 ns (at most 0.05), ...

The register is the first of a scan chain. The scan restitch puts the latest clock leaf first in each chain, so that
every link runs from a later to an earlier or equal capture clock; the chain's first register then takes its scan input
from a port while it is clocked latest. The move of registers off branch nets (above) had removed route_5's early
outlier; this late one was 0.4 ps over the base's bar and 2.4 ps over the ECO's, whose period of 1,000 ps gives 50 ps.

A stage after the repair (``flow/clock_trim.tcl``, commit 9c376b6) now finds the registers on port paths (through the
logic from every data input and back from every output, the clocks, ``scan_en`` and both resets left out, clock gates
not counted), and for each one more than 45 ps from the clk registers' mean at the slow or fast corner swaps its clock
driver to the next faster threshold when it is late, or slower when early. A threshold's twin keeps the outline and the
pins, so every wire stands. The stage fails if a register stays over, if setup or hold misses in either mode after the
swaps, or if a wire is lost. Its register set (8,598 registers on clk) is wider than sign-off's 1,533. On route_6::

  clock_trim: clk mean arrival 470.0 ps slow, 284.0 ps fast
  clock_trim: before, worst port register +52.4 ps from the mean (g_lane\[0\].u_lane_back.key_c4\[76\]$_DFF_P_/CLK at slow), 112 over 45 ps
  clock_trim: clkbuf_leaf_139_clk_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL for g_lane\[0\].u_lane_back.key_c4\[99\]$_DFF_P_/CLK, +52.0 ps at slow
  (six more leaf buffers of lane 0's key_c4 registers, L to SL)
  clock_trim: after, worst port register +44.6 ps from the mean (g_lane\[0\].u_lane_back.key_c4\[76\]$_DFF_P_/CLK at fast), 0 over 45 ps
  clock_trim: mode func, setup +3.60 ps, hold +5.84 ps
  clock_trim: mode shift, setup +3.60 ps, hold +5.85 ps
  clock_trim: 7 threshold swaps, 62964 of 62964 routed nets keep their wires

The trim mends the outcome, not the cause: a restitch that starts each chain at a leaf near the mean would keep the
chain heads' port paths off the late end of the tree, and was not done, because it changes every stage from the tree on.

Sign-off
--------

The clone was moved to commit 9c376b6 (the clock trim) and then 610c668 (the pending list without the port-skew row,
which sign-off reported as "nothing fails under the pending row ... remove the row" in a run that was then stopped) and
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran. Only the keys of the clock trim and the stages after it changed.
Stage times: clock trim 134 s, finish 125 s, GDS 18 s, ECO 260 s, ECO GDS 17 s. The two sign-off runs took about 37 min
side by side at 7 jobs each; the project's own checks followed::

  SIGNOFF PASS perlite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS perlite_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  signoff: every check passed

The lock check is not applicable in a bare clone. ``record`` is not applicable in a run that writes ``runs/signoff.csv``.

``signoff run --release`` then ran on the same build for each configuration at 4 jobs, side by side with the hand-off
(about 45 min)::

  SIGNOFF PASS perlite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS perlite_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table:: Route_6's base at 1,040 ps, from sign-off's report and the project's reports on ``6_final``
   :header-rows: 1

   * - Figure
     - route_5
     - route_6
   * - setup / hold slack (ps)
     - +7.7 / +1.1
     - +3.6 / +5.9
   * - placed cells, cell area
     - 61,638, 8,534.1 um2
     - 61,642, 8,533.8 um2
   * - hold buffers: scan, register, port, SRAM
     - 112, 1,194, 1,047, 0
     - 113, 1,122, 1,131, 0 (2,366)
   * - clk insertion, skew, slow (final wires)
     - 470.5, 106.2 ps
     - 470.0, 78.0 ps
   * - clk skew, fast
     -
     - 71.3 ps
   * - SRAM offset, fast / slow
     - 65.4 to 99.8 / 92.3 to 187.1 ps
     - 64.6 to 91.5 / 95.2 to 182.4 ps
   * - aclk mean against clk, slow / fast
     -
     - +2.4 / -19.7 ps
   * - worst port register from the mean (sign-off)
     - 57.8 ps
     - 44.6 ps
   * - clock slew (sign-off)
     -
     - 32.0 ps
   * - power, IR drop (estimates)
     - 91.1 mW, 1.57%
     - 91.1 mW, 1.59%
   * - SLVT share
     -
     - 71 cells (0.1%)
   * - detailed route
     - 4,136 s
     - 5,361 s, and 5,083 s for the second route

Hold buffers by class come from ``make cell-report`` on ``6_final``: the 1,122 register-class buffers include 906 on
paths that start at an SRAM output; the port class is 1,131. Of the 2,366, 2,202 came from the repair after the tree, 146
from global routing's repair and 12 from the repair after routing (one at the scan-chain head and 11 from its 5 ps
margin before the second route); the other 6 were counted differently by the two reports and were not traced.

Not checked
-----------

The stage times before the second route were taken beside other work. The cause of the DRT-1231 error on
``key_c4[104]``'s scan-enable pin and of the stored-wire markers that the clock rules do not explain was not found. The
build is not one run of commit 610c668 from an empty folder: the stages up to the detailed route were built at a82052c
and kept because their keys did not change.
