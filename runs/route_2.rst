route_2: first routed database and GDS
======================================

The flow ran from commit 34f7c1c in an empty build folder at 8 threads, from synthesis to the GDS. It differed from
rebuild_1 in two ways. The outline is drawn from fixed dimensions, which equal those that the same netlist gave before, and
global routing holds back 60% of M2 and 45% of M3 for pin access and 15% of M4 to M7, in place of 25% on every layer.

Global route
------------

Global routing and its repair ended with no overflow, +0.62 ps of setup slack and +9.70 ps of hold slack on estimated
parasitics, and 65,343 cells. Demand moved from M2 and M3 to M4 and M5::

  Layer         Resource        Demand        Usage (%)
  M2              414964        139990           33.74%
  M3              756285        264600           34.99%
  M4              953163        269028           28.22%
  M5             1146355        173413           15.13%
  M6              919357        147038           15.99%
  M7              988032         26202            2.65%

Detailed route
--------------

The router's first pass left 17,132 markers, against 22,882 in route_1 with the flat adjustment. The repair passes took
them to 2,379, 1,614, 27 and 6, and then 3 remained through every later pass. The route took 4,835 s and 28.2 GB at its peak.
The three markers are one in each lane::

  violation type: Metal Spacing
    srcs: inst:g_lane\[0\].u_lane_back.u_way1_rest.u_macro net:g_lane\[0\].u_lane_back.u_way0_rest.read_data\[0\]
    bbox = (66.1060, 182.0640) - (66.1300, 182.1120) on Layer M4

The two rest macros of a lane were stacked with no gap, since two of them are exactly as tall as a key macro (42 um and
84 um). The lowest pin of the upper macro, ``rd_out[0]``, lies 0.048 um above its lower edge, so its M4 wire had no room
beside the lower macro's M4 obstruction. ``flow/macros.tcl`` now keeps the two 0.288 um (six M4 tracks) apart. This
changes the macro stage, so the next run repeats placement and routing.

Finish
------

Fill placed 719,053 cells. OpenROAD's own extraction on the routed database gave these figures at the finish stage::

  worst slack max 22.94
  worst slack min -12.84
  tns max 0.00
  tns min -59.47

Setup gained 22 ps over the global route's estimate, and hold lost 22 ps. The worst hold paths end at lane 0's
``key_c4`` registers in ``lane_back``, and three nets broke the 320 ps slew limit by up to 66 ps. The global route's hold
margin of 10 ps was not enough for the change from estimated to extracted parasitics, so the flow gained a repair stage
after detailed routing (``flow/route_repair.tcl``): it extracts the routed wires, repairs slew and then setup and hold on
those parasitics, places only the new and resized cells, and routes again only the nets whose pins changed or moved.
Tried on this database in a scratch folder, it inserted 4 buffers for slew and 240 hold buffers for 221 endpoints, and
left 481 nets to route again.

The GDS was written in 14 s.

Sign-off on this database
-------------------------

``signoff run signoff/perlite.toml`` ran on this database in 23 minutes, every check in both modes at the three corners::

  FAIL  routing      5 of 6 items passed, 1385 s
        fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt
  FAIL  electrical   7 of 13 items passed, 399 s
        fail slew/func/SS: 60 pins over; worst _093167_/A 0.3668 ns (at most 0.32), _093164_/A 0.3668 ns (at most 0.32)
  FAIL  slack        30 of 36 items passed, 404 s
        fail hold/func/SS: -0.012594 ns (at least 0), scan_in[2] to u_csr.rule_stage[4].value[3]$_SDFFE_PN0P_/SI;
             6 of 19638 endpoints miss, by 0.01965 ns in all
        fail hold/func/FF: -0.007715 ns (at least 0), g_lane[0].u_lane_front.masked_key_b3[117]$_DFF_P_/QN to
             g_lane[0].u_lane_back.key_c4[117]$_DFF_P_/D; 13 of 19638 endpoints miss, by 0.05959 ns in all
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for perlite: run once with --record, and commit it
  SIGNOFF FAIL perlite (not signed off): 25 passed; failed: routing, slack, electrical, record

Function, logic, equivalence, crossings, placement, macros, grid, power, IR drop, DRC, LVS, clocks, SDC, exceptions and
constraints passed. The routing markers are the three of the router, the slew and hold misses are those that the finish
stage showed, and the shift mode misses what the func mode misses. The record check fails until a run with ``--record``
writes ``runs/signoff.csv``. Figures from this run:

===================================== ==========================================
Figure                                Value
===================================== ==========================================
setup slack, worst mode and corner    +22.5 ps
hold slack, worst mode and corner     -12.6 ps
clock skew, latency, slew             116.7 ps, 622 ps, 33.6 ps
registers at ports from their mean    51.7 ps (bar 5% of the period, 52 ps)
power (estimate, SRAMs typical only)  91.1 mW, of which SRAMs 75.6 mW
static IR drop (estimate)             1.15%
wire length, vias                     588,330 um, 701,403
===================================== ==========================================

The registers that ``rst_n`` reaches lie within 0.3 ps of the port-skew bar, so a new clock tree can break it.

Stage times at 8 threads
------------------------

=================== ========
Stage               Time (s)
=================== ========
synthesis           104
global placement    169
clock tree          416
repair after tree   196
global route        295
detailed route      4,835
finish              103
=================== ========

A build-folder fault
--------------------

While the router ran, ``make clock-report THREADS=2`` was started in the same build folder. The thread count was part of
the synthesis key, so make synthesized again and rebuilt every stage through the clock tree before it was stopped, and the
clock tree database of this run was deleted. The router had read its input already, and the new netlist and scan chain
list were equal to the byte to those of this run and of rebuild_1, so the routed database, the netlist and the chain list
that sign-off reads stay consistent. Report targets no longer depend on the databases, and the thread count left the
synthesis key.
