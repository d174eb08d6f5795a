cts_3: SRAM leaf buffers, repair after the tree and global route
================================================================

The clock tree of ``flow/cts.tcl`` with a buffer in front of every SRAM clock pin ran on the
placement with the lane 2 descriptor moved off the rest column's pins (+84.6 ps at detailed
placement, ideal clocks). Repair with the SDC read again against the built tree and both
corners loaded, global routing and its repair followed. A rebuild of the same stages at four
threads gave the same figures.

Clock tree
----------

Six ``BUFx4`` delay buffers at the register root put the latest SRAM group 74.3 ps ahead at
the fast corner, and the feed loop then left every group between 75.1 and 121.6 ps ahead.
Lane 1's ways stay on the port net at 121.6 ps, since one step down the root's chain took them
below 70 ps. ``aclk`` took 27 ``BUFx2`` delay buffers. ``scripts/clock_report.tcl`` after repair
(placement parasitics)::

  clock  corner    sinks  mean (ps)   min (ps)   max (ps)  skew (ps)
  clk    slow      8598      636.6      594.9      689.1       94.3
  clk    fast      8598      359.3      333.8      409.0       75.3
  aclk   slow       130      659.4      656.5      661.9        5.3
  aclk   fast       130      362.1      358.7      364.3        5.7
  aclk mean arrival against clk, slow: +22.9 ps
  aclk mean arrival against clk, fast: +2.7 ps
  sram clock offset, slow: 125.6 to 261.4 ps ahead of the registers' mean early arrival of 595.3 ps
  sram clock offset, fast: 75.1 to 137.9 ps ahead of the registers' mean early arrival of 336.7 ps
  port registers, slow: 25, farthest +16.9 ps from their clock's mean (u_key_ingress.write_pointer$_SDFFE_PN0P_/CLK)
  port registers, fast: 25, farthest +14.6 ps from their clock's mean (u_key_ingress.write_pointer$_SDFFE_PN0P_/CLK)
  sram input hold, fast: 2064 inputs timed of 2064, worst 81.3 ps, 0 negative
  hold buffers on sram input nets: 0, on 0 of 2064 inputs

Every SRAM is at least 75 ps ahead at the fast corner, every one of the 2,064 SRAM inputs
meets hold by 81 ps or more, and none has a hold buffer. The register tree's skew (94 ps at
the slow corner) is the tree builder's, with 118 clock gates balanced coarsely.

Repair and global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Hold buffers added
     - Cells
   * - tree built, before repair
     - -83.8
     - not read
     - 0
     - not read
   * - repair after the tree
     - +1.8
     - +7.4
     - 5,840 (RVT)
     - 64,951 (1 SLVT, 6,305 RVT)
   * - global route, before repair
     - -53.0
     - -17.6
     - 0
     - 64,951
   * - global route, after repair
     - +0.2
     - +9.6
     - 138 (RVT)
     - about 65,100

Setup before repair was lost on the address pins of the lane 1 way SRAMs
(``g_lane\[1\].u_lane_back.u_way1_key.u_macro/addr_in[7]``), the group that is clocked earliest.
LVT sizing alone closed it, so SLVT was not needed. The hold buffers are on scan paths: repair
found 3,103 hold misses, almost all from one flop's QN to the next flop's SI across the tree's
skew, and none into an SRAM. Global routing had no overflow::

  Total          5474608       1017885           18.59%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 706831 um

Stage times (8 threads): clock tree 420 s, repair 208 s, global route with its repair 336 s.
The clock tree stage spends most of its time in the loops that time each change.
