route_1: first detailed route
=============================

The global route of cts_3 (no overflow, +0.2 ps setup and +9.6 ps hold after its repair) was
taken into ``detailed_route`` on M2 to M7, with M1 left to pin access, at 8 threads. The first
attempt stopped at once, because the router no longer takes its layers as options::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

``flow/detail_route.tcl`` now sets the layers with ``set_routing_layers`` before routing. The
router's first pass then took 19 minutes and 26 GB and left these markers::

  [INFO DRT-0199]   Number of violations = 22882.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    278      0    172      0      9      0
  EOL                  0   1390      0    293      0    115      0     14      0      1
  Metal Spacing      145    593      0   1248      0    335      0     56      0      6
  Recheck             10   3319      0   2084      0    477      0     52      0      5
  Short                0   2059     71    533      6    336     10     50      2     22
  eolKeepOut           0   7695      0    957      0    476      0     60      0      3

Most of them lie on M2, where the cells' pins are reached. The repair passes were still running
when this record was written; their outcome, fill, the final database and the GDS are not
recorded here.

The fill stage was tried on the repaired database of cts_3 in a scratch folder first. With the
LVT fillers alone the placer stopped with ``[ERROR DPL-0050] No fillers found for RVTN``, since
it fills beside each cell with fill of the same implant, so ``flow/finish.tcl`` offers every
threshold's fillers. That fill placed 720,019 cells and left no row area uncovered, as
``scripts/cell_report.tcl`` showed; on the unfilled database the same script fails with
``FAIL 20669.93 um2 of the rows hold no cell``.

The router was started again on the same global route (the first run had ended with the session that started it). It repeated
the first pass exactly, 22,882 markers, and its first repair pass brought them down to 3,554::

  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 3554.

The second repair pass stood at 3,015 markers at 60% when the run was stopped at hand-over, so the routed database, fill and GDS
are still to be made. The markers fall by a factor of about six in the first repair pass, which suggests that the router will
converge on this placement without a change to the floorplan.
