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
arrival. The chains' wire between flops grew from about 4.1 to 5.0 to 7.2 mm a chain.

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
