rc_calibration: global routing's parasitic estimate against extraction
======================================================================

The global route stage repairs timing on ``estimate_parasitics -global_routing``, and the repair after routing
repairs again on the OpenRCX extraction of the routed wires. In route_4 the estimate read hold better and setup worse
than the extraction, so the global route repair kept a hold margin of 20 ps and put in 5,516 hold buffers. This record
compares the two on route_4's own databases, fits the estimate's layer and via values to the extraction, and proposes a
narrower margin. Every figure below comes from route_4's ``5_1_global_route.odb`` (the estimate) and ``5_2_route.odb``
with ``5_2_route.spef`` (the extraction), which hold the same netlist. The SRAM paths rest on the typical-only SRAM
views, so their figures are estimates.

Method
------

``scripts/rc_calibrate.tcl`` loads one database through ``flow/load.tcl``, propagates the clocks, sets
``clock_tree_built`` and times both corners. The database from global routing carries its guides, and
``estimate_parasitics -global_routing`` takes its routes from them, so global routing was not run again. Loaded this way
the estimate reproduced the stage's own closing figures exactly (worst setup +2.83 ps, worst hold +13.78 ps).

The constraints are read in the order of each stage, because the port budgets count from the registers' clock arrival
at the time the file is read. The global route stage reads them on the placement estimate and the repair after routing
reads them on the extraction. With the constraints read before the SPEF, the worst hold on the extraction moved from
-28.51 to -15.82 ps at the slow corner and from -8.85 to +0.27 ps at the fast corner, all of it on the ``scan_en``
paths.

The same script then estimates again with one layer at a time set to 1 kohm and 1 fF a micron, and once with every via
at 1 kohm, which gives the length on each layer and the via count that the estimate itself uses for each net.
``scripts/rc_fit.py`` reads these, the router's lengths from ``report_wire_length -detailed_route`` and the extracted
SPEF, and ``scripts/rc_compare.py`` compares the timing of two sessions endpoint by endpoint. ``make rc-calibration``
runs the whole sequence on the databases in ``FLOW_DIR`` and writes ``flow/route_rc.tcl``. It was run on a copy of
route_4's databases at 2 threads, wrote the committed file and gave the figures below.

Estimate against extraction
---------------------------

=============================== ============= ============= ==========
Worst slack (ps)                Estimate      Extraction    Difference
=============================== ============= ============= ==========
setup, slow                     +2.83         +18.06        -15.23
setup, fast                     +155.77       +161.37       -5.60
hold, slow                      +14.80        -28.51        +43.31
hold, fast                      +13.78        -8.85         +22.63
=============================== ============= ============= ==========

The worst hold on the extraction is ``u_axi_front.write_address[15]$_DFFE_PP_/SE`` at both corners. The flow's
constraints leave ``scan_en`` free, and sign-off holds it constant, so sign-off never times these paths (run route_4).

Cause
-----

The estimate is slow throughout the clock tree. At the fast corner the registers' early clock arrival averages 349.0 ps
on the estimate and 313.1 ps on the extraction, and every one of the 8,728 registers is between 28 and 44 ps late. At
the slow corner the late arrival is 79 ps late on average. The spread across the registers is almost the same (73.1
against 74.3 ps at the fast corner), so the skew is right and the insertion delay is not.

On a path between two registers of the ``clk`` tree both clock edges are late by nearly the same amount, and the error
cancels. Over the 8,179 endpoints within 30 ps of failing at the fast corner, the estimate's hold slack was 1.3 ps
better than the extraction's on average. On ``D`` and ``SI`` endpoints the 95th percentile was 9.0 and 3.9 ps.

The error does not cancel on the ``scan_en`` paths. The port is timed from a ``clk`` register's clock arrival, and its
buffer tree of long nets then reaches the AXI front end, whose registers are clocked by the ``aclk`` tree. On these 49
``SE`` endpoints the data arrived 60.1 ps later on the estimate on average and the capture clock only 32.8 ps later,
so the estimate read hold 23 to 32 ps better than the extraction. These endpoints hold the worst hold slack in both.

The estimate's wires are also longer and heavier than the routed ones. Over the 67,150 nets that have parasitics in
both, the estimate uses 540,595 um of wire and the router laid 476,283 um. A quarter of the estimate's length sits on
M2 where the router used 15%, and the extraction's M2 resistance is 30 ohm/um against the 46 ohm/um of the kit's
table. The estimate's total capacitance was 1.149 times the extraction's and its total resistance 1.217 times. On clock
nets the factors were 1.300 and 1.256. Pin access is not what the estimate misses. Neither side has any wire on M1,
because the router reaches the pins from M2 through V1, and the estimate counts 658,982 vias against the router's
666,619.

The ``set_wire_rc -clock -layer M5`` line in ``flow/load.tcl`` has no effect on this estimate. The estimate of every
net, clock nets included, equals the sum of its per-layer lengths times the layer table, to within 1% at the 10th and
90th percentiles, and ``scripts/rc_fit.py`` stops when it does not. The estimate puts 30% of the clock nets' length on
M2 and 16% on M3, where the routed clock nets have 20% and 20%, although global routing is given M4 to M7 for clocks.
M4, M5 and M6 carry 27%, 25% and 2% of the estimate's clock length and 31%, 27% and 3% of the routed one. Where the
M2 and M3 share of the clock estimate comes from was not traced.

Calibration
-----------

The extracted value of each layer was fitted on the routed lengths (least squares on the relative error, one via
resistance for every cut). Each layer's calibrated value is the extracted value times the routed length over the
estimated length on that layer, so that each layer carries the capacitance and resistance that the routed wires have
there. The values were then scaled, capacitance by 1.084 and resistance by 1.001, so that the totals over all nets
match the extraction. A direct fit on the estimate's lengths was tried first and dropped, because M2 and M3 are nearly
collinear there and the fit gave M2 a quarter of its extracted capacitance. The via resistances are the kit's times
1.037. M1 carries no length in either the estimate or the routed wires and keeps the kit's values.

===== ========== ========== ========== ========== ========== ========== ========== ==========
Layer Length,    Length,    R before   R extr.    R cal.     C before   C extr.    C cal.
      estimate   routed     (ohm/um)   (ohm/um)   (ohm/um)   (fF/um)    (fF/um)    (fF/um)
===== ========== ========== ========== ========== ========== ========== ========== ==========
M2    25.5%      14.9%      46.2       30.2       15.6       0.185      0.163      0.091
M3    24.9%      28.0%      36.3       31.5       31.2       0.154      0.154      0.165
M4    22.9%      26.9%      20.3       17.9       18.5       0.189      0.162      0.182
M5    12.8%      14.3%      19.3       18.1       17.9       0.172      0.151      0.162
M6    12.7%      14.4%      11.9       11.4       11.5       0.176      0.171      0.185
M7    1.3%       1.4%       12.5       11.6       11.6       0.147      0.153      0.165
===== ========== ========== ========== ========== ========== ========== ========== ==========

The routed wires have 17.5 ohm a via on the extraction, against the kit's 17.2, 11.8 and 8.2 ohm. With these values the
estimate's totals match the extraction on signal nets (0.998 and 0.999), while clock nets stay 7.5% heavy in
capacitance and 2.3% in resistance. The table is shared by signal and clock nets. A fit on the clock nets alone would
give M4 0.136 fF/um.

The values are in ``flow/route_rc.tcl``, written by ``scripts/rc_fit.py``.

After calibration
-----------------

The global route database was estimated again with ``flow/route_rc.tcl`` sourced after ``flow/load.tcl``.

======================================= ============= ============= =============
Figure (ps)                             Before        Calibrated    Extraction
======================================= ============= ============= =============
worst setup, slow                       +2.83         +22.34        +18.06
worst setup, fast                       +155.77       +157.12       +161.37
worst hold, slow                        +14.80        -9.96         -28.51
worst hold, fast                        +13.78        +0.78         -8.85
mean register clock arrival, fast       349.0         338.3         313.1
mean register clock arrival, slow       700.9         682.0         621.9
======================================= ============= ============= =============

Hold at the fast corner, estimate minus extraction, over the endpoints within 30 ps of failing in either:

============================ ================ ================
Endpoints                    Before           Calibrated
============================ ================ ================
count                        8,179            8,318
mean                         +1.26            +0.34
5th and 95th percentile      -2.23, +6.15     -2.56, +3.98
largest                      +31.85           +19.19
``SE``, mean and largest     +27.22, +31.85   +5.19, +13.55
``D``, 95th percentile       +9.00            +6.40
``SI``, 95th percentile      +3.87            +2.70
above 5 ps                   524              306
above 10 ps                  136              28
above 20 ps                  51               0
============================ ================ ================

On the ``SE`` endpoints the data now arrives 28.7 ps late and the capture clock 23.5 ps late. The difference that
remains is mostly in the clock tree, which is still 25 ps late at the fast corner. The clock
ports' own nets account for part of it. ``clk (in)`` reads 15.4 ps and ``s_axi_aclk (in)`` 32.3 ps on the calibrated
estimate, against 9.1 and 16.9 ps extracted, and neither moved much with the layer values. The 28 endpoints still above
10 ps are mostly the lanes' ``key_c4`` and ``masked_key_b3`` registers, with a few key store and sorted list bits and
three ``SE`` pins. The extraction reads every one of them at +6.9 ps or more.

The worst setup endpoint on the estimate stays ``g_lane[1].u_lane_back.u_way1_key.u_macro/addr_in[6]``. The estimate
now reads it 4.3 ps better than the extraction's worst endpoint, where it read 15.2 ps worse before. Six of the eight
setup endpoints within 30 ps are read 13 to 50 ps better on the calibrated estimate, so the setup repair at global route
loses some of its pessimism. The repair after routing repairs setup on the extraction.

Hold margin
-----------

The global route repair should keep a hold margin of 10 ps (``route_hold_margin``), the same as the repair before
routing. On the calibrated estimate only 28 of 8,318 near-critical endpoints read more than 10 ps better than the
extraction, and of the 17 endpoints that the extraction reads below 10 ps, one does. Whatever the margin leaves is
repaired after routing on the extraction. Note that the calibrated estimate reads the ``SE`` pins of the AXI front end
below the margin at both corners (+0.78 ps fast, -9.96 ps slow), so the repair at global route will buffer the
``scan_en`` paths there, as the repair before routing already does with ``scan_en`` free.

The margin holds only with ``flow/route_rc.tcl`` sourced in ``flow/global_route.tcl`` directly after ``flow/load.tcl``.
The calibrated session above sourced it at that point and then read the constraints on the placement estimate, as the
stage does.

Trial of the global route stage
-------------------------------

The stage was run once outside the flow on route_4's ``4_2_cts_repair.odb``, from a copy of ``flow/global_route.tcl``
kept in the scratch folder with two lines added after ``source flow/load.tcl``::

  source flow/route_rc.tcl
  set route_hold_margin 10

Its log::

  before repair
  worst slack max 4.42
  worst slack min -18.85
  [INFO RSZ-0038] Inserted 18 buffers in 9 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 340 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 340 hold buffers.
  worst slack max 4.42
  worst slack min 9.99
  Design area 26259 um^2 41% utilization.

============================== ================== ==================
Global route stage             route_4            Trial
============================== ================== ==================
hold margin                    20 ps              10 ps, calibrated
worst setup before repair      -55.89 ps          +4.42 ps
worst hold before repair       -23.64 ps          -18.85 ps
hold buffers added             5,516              340
worst setup, hold after        +2.83, +13.78 ps   +4.42, +9.99 ps
design area                    26,638 um2         26,259 um2
stage time                     2,443 s, 8 threads 240 s, 4 threads
============================== ================== ==================

The trial's database was not routed, so the hold that its routed wires read is not known.

Checks on bad input
-------------------

The scripts were run on bad input and failed each time. With the clock tree database, which has no guides::

  Error: rc_calibrate.tcl, 53 rc_calibrate: 4_2_cts_repair holds no global route guides

With a SPEF that does not exist, in the session and in the fit, and with an empty endpoint table::

  Error: rc_calibrate.tcl, 53 rc_calibrate: cannot read /var/cache/perlite/gr_cal/missing.spef
  rc_fit: cannot read ../missing.spef: [Errno 2] No such file or directory: '../missing.spef'
  rc_compare: /var/cache/perlite/gr_cal/bad/empty.min is empty

Not checked
-----------

The flow was not run past global routing with these values. Detailed routing of the trial, its extraction and the
repair after routing were not run, because the router needs about 30 GB and 75 minutes, so the hold that the routed
wires read with 340 hold buffers in place of 5,516 is not known. The values were fitted and tested on one database, route_4's, and
were not tried on another placement. The remaining clock arrival error and the clock ports' nets were not traced
further. The comparison used the flow's constraints with ``scan_en`` free, not sign-off's two modes, and one SPEF for
both corners, as the flow reads it. The ECO database was not examined.
