placed_4c: counters in two halves and an 80 ps repair margin
============================================================

Each statistics counter now steps in two 16-bit halves, and a registered flag tells that the low half is about to wrap, so
a count event crosses a 16-bit increment instead of the 32-bit carry chain. Every counter reads as before in every cycle,
the clear included. The repair keeps 80 ps of setup margin (run placed_4b). ``make perlite4-place THREADS=8`` rebuilt
every stage from synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - placed_4a
     - placed_4b
     - placed_4c
   * - Synthesized cells
     - 72,065
     - not kept
     - 73,757
   * - Cell area after scan (um2)
     - 9,818.1
     - 10,058.7
     - 9,963.2
   * - Utilization at the floorplan, after placement
     - 52.1%, not kept
     - 52.5%, not kept
     - 52.3%, 52.8%
   * - WNS after detailed placement (ps)
     - +15.3
     - +9.5
     - +90.0
   * - Hold WNS, ideal clocks (ps)
     - -10.9
     - -11.6
     - -11.3
   * - Area (um2)
     - 33,223
     - 33,438
     - 33,329

Stage times (8 threads): synthesis 91 s, global placement 172 s, scan stitch 5 s, repair 50 s, detailed placement 22 s.
The flow check (``flow/check.tcl``), the floorplan and chain check (seven ``clk`` chains of 1,502 to 1,503 flops and the
``aclk`` chain of 130) and ``signoff run signoff/perlite4.toml --early`` (lock, placement, exceptions, constrained and sdc,
48,590 timed endpoints) passed on this database.

Placed slack is +90.0 ps at 1,040 ps, over the +80 ps that the part needs before its first detailed route. The worst
register path of each pair of units (``perlite4/placed_report.tcl``, slow corner, ideal clocks, placement parasitics)::

  g_lane[0].u_lane_back -> g_lane[0].u_lane_back       +90.0 ps   73.1 um  u_way0_rest SRAM rd_out[3] -> result_prio[15]
  g_lane[2].u_sorted_list -> g_lane[2].u_sorted_list  +100.3 ps   20.8 um  fill_prio[0] -> g_entry[29].prio[0]
  u_scheduler -> u_scheduler                          +110.0 ps   42.2 um  g_context[2].prio[0] -> g_context[2].g_pair[3].wanted
  top -> top                                          +124.5 ps            rst_n -> key_ready
  g_lane[1].u_sorted_list -> g_lane[1].u_sorted_list  +128.9 ps   80.4 um
  g_lane[3].u_lane_back -> g_lane[3].u_lane_back      +131.1 ps   83.3 um  u_way1_key SRAM rd_out[113] -> result_rule[2]
  top -> u_result_egress                              +132.1 ps   96.5 um  res_ready -> queue[3][42]
  top -> u_scheduler                                  +136.0 ps  193.5 um  rst_n -> count_wasted[3]

The hops of each lane, the worst path from the key store into the lane and from the lane's results to the scheduler's
stop logic::

  key store -> lane 0          +745.4 ps   63.3 um    lane 0 back -> scheduler   +672.3 ps  206.5 um
  key store -> lane 1          +753.2 ps   58.5 um    lane 1 back -> scheduler   +677.9 ps  188.7 um
  key store -> lane 2          +759.6 ps   48.8 um    lane 2 back -> scheduler   +699.7 ps  107.5 um
  key store -> lane 3          +735.6 ps   78.7 um    lane 3 back -> scheduler   +738.3 ps  107.2 um

Lane 3's longest hop is the key's, from the lane front in the hub to its way columns at the east end (the lane back's
registers average 292,44 um, its front 115,48 um), which has its own stage. The scheduler sits at the L's inner corner
(149,122 um), between the two arms.

.. image:: perlite4_placed.png

Cells fill the hub and a corridor along the notch's south wall to the result egress, as planned. The global route of the
same database (run route_4a) reported no overflow on any layer. The map below is the routing demand from its guides on
5.4 um tiles, each tile coloured by its busiest layer and scaled to the busiest tile (``perlite4/congestion_map.tcl`` and
``perlite4/congestion_png.py``; the GUI's heat maps are not filled in a session without a window). A net is counted in
every tile its guides touch, so the figures are relative demand and not a use of tracks. Demand is highest in the hub
under the descriptors of lanes 0 and 1 and along the corridor to the east.

.. image:: perlite4_congestion.png
