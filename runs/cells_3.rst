cells_3: where route_8's cells go
=================================

``make cell-report`` (``scripts/cell_report.tcl``, at 4 threads, unchanged since cells_1) ran on route_8's final database
(``6_final``) as part of ``make signoff`` at commit dea258f, with ``6_final.spef`` read for both corners so that the hold
paths can be followed. The report, without the tool's banner lines, follows. Counts of hold buffers that start at an SRAM
output rest on the SRAMs' typical-only views and are estimates.

Against route_6 (cells_2): 61,642 cells (now 60,291), of which 2,366 hold buffers (now 1,015); the clock trees hold 2,209
cells in both. The HB delay cells that the repair after the tree took count as hold buffers by their names (``hold<n>``)
and are RVT buffers in Liberty. The 273 RVT buffers outside the clock trees that are not hold buffers (10 in route_6) are mostly
buffers that the repair after the tree slowed for hold; it slowed 909 cells in all, buffers and logic.

::

  cells: 60291 (LVT 57826, SLVT 70, RVT 2395), taps 6335, fill 729629, macros 15
  SLVT share: 0.1% of cells
  utilization over the L: 53.5% (cells 8462 um2, taps 185 um2, macros 17309 um2, L 48500 um2)
  row area not covered by a cell: 0.00 um2
  clock clk from port clk: 2158 cells, 8598 registers, root chain of 6 cells
  clock aclk from port s_axi_aclk: 51 cells, 130 registers, root chain of 20 cells
  cells by kind, taps and fill aside:
    kind                 cells  area (um2)
    flop                  8728      3181.4
    logic                43997      4397.7
    repair buffer         4342       388.9
    hold buffer           1015       100.7
    clock root chain        26         2.4
    clock buffer          1320       272.8
    clock gate             118        31.0
    clock dummy load       745        87.2
    total                60291      8462.0
  RVT buffers outside the clock trees and not named as hold buffers: 273
  hold buffers by class, and where their paths start:
    class       cells  area (um2)  register      sram      port
    scan           92         9.1        80         0        12
    register      622        61.4       149       473         0
    port          301        30.2         0         0       301
    sram            0         0.0         0         0         0
  cells by unit:
    unit                         cells area (um2)   flops   logic  repair    hold   clock
    clock trees                   2209      393.3       0       0       0       0    2209
    g_lane[0].u_lane_back         1308      184.3     193     834     193      88       0
    g_lane[0].u_lane_front        4087      452.1     342    3485     169      91       0
    g_lane[0].u_sorted_list       4163      597.8     714    3216     174      59       0
    g_lane[1].u_lane_back         1346      186.0     193     837     229      87       0
    g_lane[1].u_lane_front        3366      421.6     342    2774     152      98       0
    g_lane[1].u_sorted_list       4054      601.5     714    3143     165      32       0
    g_lane[2].u_lane_back         1415      190.1     193     830     330      62       0
    g_lane[2].u_lane_front        3264      411.6     342    2749     141      32       0
    g_lane[2].u_sorted_list       4059      591.3     714    3176     144      25       0
    u_axi_front                    709       99.1     130     340     128     111       0
    u_csr                         4575      657.9     806    2910     821      38       0
    u_key_ingress                 1559      237.2     358     731     237     233       0
    u_key_store                   2060      567.5    1408     528      75      49       0
    u_result_egress               1582      224.9     250    1176     155       1       0
    u_scheduler                  20535     2645.8    2029   17268    1229       9       0
