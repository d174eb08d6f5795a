route_5: scan chains on the built tree, SRAM trunks from the port, calibrated global route, rebuilt base
========================================================================================================

Route_4 passed sign-off at 1,040 ps with 10,944 hold buffers (15.6% of its 70,119 placed cells), a register tree of
582.7 ps mean insertion and 107.3 ps skew at the slow corner, and a router that stalled on its own routed database. This
run rebuilt the base from an empty build folder at 8 threads with the causes mended. The RTL and the outline are
unchanged.

Scan paths across the tree's skew
---------------------------------

The chains were stitched by location after global placement, before the tree existed, so neighbours on a chain sat on
different clock leaves and every link from an early leaf to a late one was a hold miss. The repair after route_4's tree
found 3,103 hold misses, nearly all from one flop's ``QN`` to the next flop's ``SI``. The new stage ``scan_restitch``
runs once the tree stands. It cuts the leaves of each clock, in a serpentine of their centres, into seven balanced
``clk`` chains and the ``aclk`` chain, and within a chain orders the leaves from the latest clock arrival at the fast
corner to the earliest, with the flops of a leaf next to each other. A chain never ends on the first register of a
crossing. On the same placement and tree::

  scan_restitch: before, 830 SI hold misses, worst -48.5 ps
  scan_restitch: after, 10 SI hold misses, worst -33.0 ps, 4 buffers left without loads removed
  scan_restitch: chain 0 on clk, 1229 flops on 122 leaf runs, 0 links to a later leaf, 5949 um between flops, inverted 1

The ten misses that remain are at the chains' first flops, whose input delay counts from the registers' mean clock
arrival. The wire between flops grew from about 4.1 mm a chain to between 5.0 and 7.2 mm.

Hold in each mode
-----------------

The flow's constraints leave ``scan_en`` free, so every repair timed the paths through ``scan_en``'s own buffer tree
into the ``SE`` pins, which sign-off never times because it holds ``scan_en`` constant in each mode. Every hold repair
(after the tree, at global route and after routing) now holds ``scan_en`` at 0 and then at 1, as the two modes do, in
``flow/repair_hold.tcl``.

Clock tree
----------

``scripts/clock_report.tcl`` on route_4 (runs/clock_tree_1) put half of the mean insertion in the root chain: six
``BUFx4`` delay buffers (226 ps on the typical path at the slow corner) that held every register back until the far way
SRAMs of lanes 1 and 2, 419 to 505 um of wire from the port, were 70 ps ahead at the fast corner. Their trunks were LVT
``BUFx12`` every 80 um laid along x and then y, with a group buffer at the end and a leaf buffer before each SRAM, and
trunk buffers that fell on macros were moved off by legalization.

The trunks now run from the clock port with SLVT ``BUFx16f`` buffers at most 130 um apart, and their last buffer drives
the SRAMs' leaf buffers directly. One loop settles the offsets on legal places: a group more than 90 ps ahead at the fast
corner takes an RVT ``BUFx2`` at its trunk's head, a group under 70 ps gives its last one back, and where a group has
none, an SLVT ``BUFx4`` goes in series at the register root. The SRAMs' typical-only view reads the same at every corner
while the trees slow down, so the offset at the slow corner is what costs hold on the SRAMs' read paths. RVT delays grow
most from the fast to the slow corner and SLVT delays least, and with them the func-mode hold misses at the slow corner
before repair fell from 1,245 to 1,020 endpoints on the same placement (LVT delays at both places against this choice).
The tree builder's ``-balance_levels`` was added for the clock gates, and left the registers' levels as they were.

``scripts/clock_report.tcl`` after the repair that follows the tree (placement parasitics), against cts_3, the same
stage of route_4's flow::

  clock  corner    sinks  mean (ps)   min (ps)   max (ps)  skew (ps)
  clk    slow      8598      504.9      455.5      549.5       94.0
  clk    fast      8598      301.1      273.5      342.7       69.2
  aclk   slow       130      506.9      504.5      508.8        4.3
  aclk   fast       130      278.1      275.2      279.9        4.7
  sram clock offset, slow: 103.2 to 200.1 ps ahead of the registers' mean early arrival of 469.2 ps
  sram clock offset, fast: 78.2 to 101.4 ps ahead of the registers' mean early arrival of 280.9 ps
  sram input hold, fast: 2064 inputs timed of 2064, worst 76.2 ps, 0 negative

.. list-table:: Clock trees after the tree's repair, placement parasitics
   :header-rows: 1

   * - Figure
     - cts_3 (route_4)
     - route_5
   * - ``clk`` mean insertion, slow / fast (ps)
     - 636.6 / 359.3
     - 504.9 / 301.1
   * - ``clk`` skew, slow / fast (ps)
     - 94.3 / 75.3
     - 94.0 / 69.2
   * - delay buffers at the register root
     - 6 ``BUFx4`` (LVT)
     - 4 ``BUFx4`` (SLVT)
   * - delay buffers on ``aclk``
     - 27 ``BUFx2``
     - 19 ``BUFx2``
   * - SRAM offset, fast (ps)
     - 75.1 to 137.9
     - 78.2 to 101.4
   * - SRAM offset, slow (ps)
     - 125.6 to 261.4
     - 103.2 to 200.1
   * - hold buffers on SRAM inputs
     - 0
     - 0

The registers' skew is the tree builder's and barely moved: they still spread over five levels (13 to 17 cells from the
port), and ``-balance_levels`` did not change that spread. The far way groups set the root delay, and their offset at the
slow corner is still about 180 ps, because their trunks are mostly wire, whose delay does not grow at the slow corner as
the register trees' cells do.

Repair after the tree and global route
--------------------------------------

The repair after the tree holds ``scan_en`` at each mode's value. In the func mode it found 1,159 endpoints under the
10 ps margin and put in 2,198 hold buffers. The shift mode needed none: its worst hold was +10.01 ps before its repair.
Route_4's repair at this stage had put in 5,428.

Global routing now estimates with the layer and via values fitted on route_4's extraction (``flow/route_rc.tcl``,
runs/rc_calibration), and its hold repair keeps the 10 ps margin that the fit left as the remaining difference, where
route_4 kept 20 ps. Global routing had no overflow::

  Total          5178863       1048305           20.24%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 724074 um
  before repair
  worst slack max 7.00
  worst slack min -12.45
  hold repair in mode func
  [INFO RSZ-0046] Found 162 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 155 hold buffers.
  hold repair in mode shift
  worst slack min 10.01
  worst slack max 5.76
  worst slack min 10.01

The stage took 200 s, against 2,443 s in route_4, which put in 5,516 hold buffers here. ``scripts/cell_report.tcl`` on
the global-route database counts 2,353 hold buffers by the class of the worst hold path through them::

  class       cells  area (um2)  register      sram      port
  scan          112         8.2        84         0        28
  register     1194        87.0       303       891         0
  port         1047        76.3         0         0      1047
  sram            0         0.0         0         0         0

Of the register class, 891 sit on paths from the SRAMs' read outputs, which miss hold at the slow corner: the SRAMs'
typical-only view gives the same 218 ps read at every corner, while the registers' clock comes up to 180 ps later than
the SRAMs'. The port class holds the key and AXI inputs, whose minimum input delay of 0 counts from the registers' mean
clock arrival, so every capturing register clocked later than the mean needs the difference as hold delay.

Detailed route
--------------

The router converged to no marker in 4,755 s at 8 threads (route_4: 4,580 s), with 17,678 markers after its first pass,
2,459 after the second and 1,617 after the third, and 21, 1, 1 and 0 in its last passes.

Repair after routing
--------------------

On the extraction of the routed wires, setup was 8.9 ps short on eight SRAM address pins (lane 2's descriptor) and
func-mode hold 5.9 ps short at the first flops of two chains, whose ``scan_in`` buffer is the only cell on the path::

  before repair
  worst slack max -8.94
  worst slack min -5.89

The first version of the stage repaired setup by four threshold swaps, but put one buffer on a scan link that met its
slew limit by 15.8 ps (the stage kept a 5% slew margin) and three hold buffers. Their 20 nets were opened and routed
again, and the router met the markers of run reroute_1: 336 after 30% of its first pass over the whole block. It was
stopped. The stage now keeps the slew limit itself as the bar, and repairs hold first by threshold swaps along the
failing path: a cell on the path, the launching or capturing flop included, takes the next slower threshold in its own
outline, and a swap that breaks setup is taken back. On the same routed database four swaps to RVT (two ``scan_in``
buffers and two flops) met hold in both modes at +0.98 ps, with setup at +4.92 ps, and no hold buffer or reroute was
needed. When the repair changes nothing but thresholds, its swaps are applied to the routed database in a session of its
own, as the ECO does, and no net is routed again.

The new procedure went into ``flow/repair_hold.tcl``, which is an input of the repair after the tree and of global
routing too. Their keys changed, so both stages and the detailed route ran again on the unchanged netlist (cts_repair
127 s, global route 187 s).

The stage's first run with this procedure stopped when the session that applies the swaps read the instance names from the
list as a Tcl list and lost their escaped brackets (``g_lane\[0\]...``). The list is now split on white space. The stage
then applied 8 threshold swaps (4 for setup, 4 for hold) and kept every wire::

  route_repair: 8 threshold swaps and no other change
  route_repair: 8 threshold swaps, 62960 of 62960 routed nets keep their wires

Final database
--------------

After fill, on the extraction of the routed wires with the flow's constraints (``scan_en`` free), both corners::

  worst slack max 7.66
  worst slack min 1.06
  tns max 0.00
  tns min 0.00

Stage times at 8 threads: clock tree 266 s, scan restitch 52 s, repair after the tree 127 s, global route 187 s,
detailed route 4,136 s (the second run; the first took 4,755 s beside other work), repair after routing 212 s, finish
104 s, GDS 15 s.

``make final-clock-report`` on the final database (extracted wires)::

  clk    slow      8598      470.5      412.7      518.9      106.2
  clk    fast      8598      284.6      251.2      329.8       78.6
  aclk   slow       130      470.7      466.1      475.0        8.9
  aclk   fast       130      263.4      258.8      267.3        8.5
  sram clock offset, slow: 92.3 to 187.1 ps ahead of the registers' mean early arrival of 436.3 ps
  sram clock offset, fast: 65.4 to 99.8 ps ahead of the registers' mean early arrival of 265.1 ps
  sram input hold, fast: 2064 inputs timed of 2064, worst 65.2 ps, 0 negative
  hold buffers on sram input nets: 0, on 0 of 2064 inputs

The mean insertion fell from 582.7 to 470.5 ps at the slow corner, and the skew stayed at about 106 ps. On the extracted
wires the nearest SRAM group is 65.4 ps ahead at the fast corner, under the 70 ps that the tree stage set on placement
parasitics, and every SRAM input still meets hold by 65.2 ps or more. The scan shift simulation, the four-state reset
simulation and the SLVT share (0.1%) passed on the final database.

Sign-off
--------

``signoff run signoff/perlite.toml`` on route_5 in the working build folder failed the port-skew bar at the slow corner
on one of 1,533 port registers::

  fail port_skew/func/SS/clk: 0.0578 ns (at most 0.052), g_lane[2].u_lane_back.key_c4[156]$_DFF_P_/CLK at 0.4127, mean 0.4705; 1 of 1533 port registers over

That register is the earliest sink of the rebuilt tree (412.7 ps against a mean of 470.5 ps). Both runs, the base and
the ECO (``signoff/perlite_eco.toml``, whose bar is 50 ps at 1,000 ps), ended::

  SIGNOFF FAIL perlite (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but two passed on route_5 and eco_2: bench, coverage, mutants, gate simulation, equivalence, structure,
crossings, placement, macros, grid, routing, power (91.1 mW; eco_2 93.3 mW), IR drop (1.57%; eco_2 1.64%), DRC, LVS,
corners, parasitics, slack (setup +7.7 ps, hold +1.1 ps at 1,040 ps; eco_2 setup +10.3 ps at 1,000 ps), electrical,
constraints and goals, and the ECO's frozen table. ``record`` failed because ``runs/signoff.csv`` still held route_4's
figures (cell area 9,145.1 um2, wire length 592,250 um, 32 ECO cells), which only a run with ``--record`` rewrites.

The early register was traced on the final database with the extracted wires. The tree builder had left it on
``clknet_6_46__leaf_clk_regs``, the output net of a level-6 ``BUFx12`` that also drives three leaf buffers, so it is
clocked one buffer earlier than its neighbours (383.4 ps early and 441.9 ps late at the slow corner, where the leaf
buffers' outputs come about 30 ps later). One other register stood on such a branch net: ``result_hit`` of lane 1, 44.5
ps ahead of the mean at the slow corner. The clock tree stage now moves every register that it finds on a branch net to
the leaf net of the nearest buffer below it, and fails if one is left (route_6).
