cells_2: where route_6's cells go
=================================

``make cell-report`` (``scripts/cell_report.tcl``, at 4 threads, unchanged since cells_1) ran on route_6's final database
(``6_final``) as part of ``make signoff`` at commit 610c668, with ``6_final.spef`` read for both corners so that the hold
paths can be followed. The report, without the tool's banner lines, follows. Counts of hold buffers that start at an SRAM
output rest on the SRAMs' typical-only views and are estimates.

Against route_4 (cells_1): 61,642 cells (70,119), of which 2,366 hold buffers (10,944); the clock trees hold 2,209 cells.

::

  cells: 61642 (LVT 58726, SLVT 71, RVT 2845), taps 6335, fill 727326, macros 15
  SLVT share: 0.1% of cells
  utilization over the L: 53.7% (cells 8534 um2, taps 185 um2, macros 17309 um2, L 48500 um2)
  row area not covered by a cell: 0.00 um2
  clock clk from port clk: 2158 cells, 8598 registers, root chain of 6 cells
  clock aclk from port s_axi_aclk: 51 cells, 130 registers, root chain of 20 cells
  cells by kind, taps and fill aside:
    kind                 cells  area (um2)
    flop                  8728      3181.4
    logic                43997      4397.7
    repair buffer         4342       388.9
    hold buffer           2366       172.5
    clock root chain        26         2.4
    clock buffer          1320       272.8
    clock gate             118        31.0
    clock dummy load       745        87.2
    total                61642      8533.8
  RVT buffers outside the clock trees and not named as hold buffers: 10
  hold buffers by class, and where their paths start:
    class       cells  area (um2)  register      sram      port
    scan          113         8.2        83         0        30
    register     1122        81.8       216       906         0
    port         1131        82.4         0         0      1131
    sram            0         0.0         0         0         0
  cells by unit:
    unit                         cells area (um2)   flops   logic  repair    hold   clock
    clock trees                   2209      393.3       0       0       0       0    2209
    g_lane[0].u_lane_back         1390      188.2     193     834     193     170       0
    g_lane[0].u_lane_front        4091      450.6     342    3485     169      95       0
    g_lane[0].u_sorted_list       4178      597.3     714    3216     174      74       0
    g_lane[1].u_lane_back         1478      193.2     193     837     229     219       0
    g_lane[1].u_lane_front        3398      421.2     342    2774     152     130       0
    g_lane[1].u_sorted_list       4091      603.3     714    3143     165      69       0
    g_lane[2].u_lane_back         1507      195.0     193     830     330     154       0
    g_lane[2].u_lane_front        3283      412.4     342    2749     141      51       0
    g_lane[2].u_sorted_list       4095      593.2     714    3176     144      61       0
    u_axi_front                    856      107.0     130     332     128     266       0
    u_csr                         4652      662.2     806    2918     821     107       0
    u_key_ingress                 2238      280.5     358     731     237     912       0
    u_key_store                   2063      566.4    1408     528      77      50       0
    u_result_egress               1579      224.6     250    1176     153       0       0
    u_scheduler                  20534     2645.5    2029   17268    1229       8       0
