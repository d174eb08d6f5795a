Runs
====

Each row is one run of the flow at the core clock of 1,040 ps, or of the ECO at 1,000 ps. Slack is at the slow corner
with the 5% and 10% derates, the setup uncertainty and scan flops in, and with ideal clocks
before the clock tree. Hold at placement is only a pointer, since the tree is not built. From
the clock tree on, clocks are propagated, the port budgets count from the registers' mean
arrival, and hold is at the fast corner.
Area is standard cells, taps and macros. Figures that involve the SRAMs rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - `placed_1 <placed_1.rst>`_
     - detailed placement
     - +10.7
     - 0
     - -15.3
     - 0.099 (placer)
     - not routed
     - 33,042
   * - `placed_2 <placed_2.rst>`_
     - detailed placement
     - +11.3
     - 0
     - -16.0
     - 0.099 (placer)
     - not routed
     - 33,314
   * - `placed_2 <placed_2.rst>`_, global route probe
     - global route (outside the flow)
     - -20.4
     - -1,023
     - not read
     - 0 (router)
     - not routed
     - 33,314
   * - `placed_3 <placed_3.rst>`_
     - detailed placement
     - +13.7
     - 0
     - -15.0
     - 0.099 (placer)
     - not routed
     - 33,508
   * - `check_rotated <check_rotated.rst>`_
     - floorplan check on a damaged copy of placed_1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `placed_4 <placed_4.rst>`_
     - detailed placement, three lanes
     - +67.6
     - 0
     - -10.1
     - 0.0996 (placer)
     - not routed
     - 25,477
   * - `cts_1 <cts_1.rst>`_
     - clock tree on placed_3, scratch
     - not read
     - not read
     - not read
     - n/a
     - not routed
     - n/a
   * - `cts_2 <cts_2.rst>`_
     - repair after the tree (its report failed)
     - -59.0
     - not read
     - not read
     - n/a
     - not routed
     - not read
   * - `cts_3 <cts_3.rst>`_
     - repair after the tree
     - +1.8
     - 0
     - +7.4
     - n/a
     - not routed
     - 26,262
   * - `cts_3 <cts_3.rst>`_
     - global route and its repair
     - +0.2
     - 0
     - +9.6
     - 0 (router)
     - not routed
     - 26,295
   * - `route_1 <route_1.rst>`_
     - detailed route, first pass of the router
     - not read
     - not read
     - not read
     - 0 (router)
     - 22,882 router markers after the first pass
     - not read
   * - `preview_1 <preview_1.rst>`_
     - sign-off's size, structure, crossings, placement, macros and grid on cts_3's global route
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - 26,111 (cells and macros)
   * - `check_scan <check_scan.rst>`_
     - floorplan and chain check on a broken copy of placed_4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `rebuild_1 <rebuild_1.rst>`_
     - global route and its repair, rebuilt from committed files
     - +0.2
     - 0
     - +9.6
     - 0 (router)
     - not routed
     - 26,295
   * - `route_2 <route_2.rst>`_
     - global route and its repair
     - +0.6
     - 0
     - +9.7
     - 0 (router)
     - not routed
     - 26,291
   * - `route_2 <route_2.rst>`_
     - GDS and a whole sign-off run
     - +22.5 (sign-off)
     - 0
     - -12.6 (sign-off, slow corner)
     - 0 (router)
     - 3 router markers, 0 judged DRC
     - 26,106 (sign-off, cells and macros)
   * - `route_3 <route_3.rst>`_
     - detailed route; the repair after it was stopped
     - +20.7 (OpenROAD extraction)
     - 0
     - -23.8 (OpenROAD extraction)
     - 0 (router)
     - 0 router markers
     - 26,259 (global route)
   * - `route_4 <route_4.rst>`_
     - global route and its repair (20 ps hold margin)
     - +2.8
     - 0
     - +13.8
     - 0 (router)
     - not routed
     - 26,638
   * - `route_4 <route_4.rst>`_
     - repair after routing, first attempt (stopped in the router)
     - +18.1 (OpenROAD extraction)
     - 0
     - -28.5 (OpenROAD extraction, scan_en tree only)
     - 0 (router)
     - 691 router markers after the incremental pass
     - 26,638 (global route)
   * - `route_4 <route_4.rst>`_
     - GDS and a whole sign-off run
     - +18.1 (sign-off)
     - 0
     - +5.8 (sign-off, fast corner)
     - 0 (router)
     - 0 router markers, 0 judged DRC
     - 26,454 (sign-off, cells and macros)
   * - `eco_1 <eco_1.rst>`_
     - ECO at 1,000 ps, GDS and a whole sign-off run
     - +11.2 (sign-off)
     - 0
     - +5.8 (sign-off, fast corner)
     - not routed again
     - 0 router markers, 0 judged DRC
     - 26,454 (sign-off, cells and macros)
   * - `rc_calibration <rc_calibration.rst>`_
     - route_4's global route estimated again with ``flow/route_rc.tcl`` (outside the flow)
     - +22.3
     - not read
     - +0.8 (fast corner, ``scan_en`` free)
     - 0 (router)
     - not routed
     - 26,638 (global route)
   * - `rc_calibration <rc_calibration.rst>`_, trial
     - global route and its repair with ``flow/route_rc.tcl`` and a 10 ps hold margin (outside the flow)
     - +4.4
     - 0
     - +10.0
     - 0 (router)
     - not routed
     - 26,259
   * - `handoff_1 <handoff_1.rst>`_
     - hand-off views of route_4 and eco_1, LEF check and port timing of the Liberty views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `reroute_1 <reroute_1.rst>`_
     - detailed route again on route_4's routed database, no net or 8 nets opened (stopped in the router)
     - not timed
     - not timed
     - not timed
     - not run
     - 659 router markers after the first pass, with no net changed
     - 26,638 (global route, unchanged)
   * - `route_5 <route_5.rst>`_
     - global route and its repair (placement estimate calibrated, margin 10 ps)
     - +5.8
     - 0
     - +10.0
     - 0 (router)
     - not routed
     - 26,027
   * - `route_5 <route_5.rst>`_
     - detailed route, extraction before the repair after routing
     - -8.9
     - -28.3
     - -5.9 (func mode)
     - 0 (router)
     - 0 router markers
     - 26,027
   * - `route_5 <route_5.rst>`_
     - final database after the repair by threshold swaps
     - +7.7
     - 0
     - +1.1
     - 0 (router)
     - 0 router markers
     - 26,027
   * - `eco_2 <eco_2.rst>`_
     - 47 threshold swaps at 1,000 ps on route_5
     - +10.3
     - 0
     - +1.1
     - n/a
     - no net rerouted
     - 26,027
   * - `reroute_2 <reroute_2.rst>`_
     - detailed route again on route_5's routed database, no net changed or half the clock rules off (stopped in the
       router)
     - not timed
     - not timed
     - not timed
     - not run
     - 646 router markers after the first pass with no net changed, 153 at 30% with half the clock rules off
     - 26,027 (unchanged)
   * - `route_6 <route_6.rst>`_
     - clean rebuild with registers off branch nets; detailed route with no marker; repair after routing with one hold
       buffer and the whole block routed again (no marker), clock trim, fill, GDS; SIGNOFF PASS at commit 610c668
     - +3.6 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 after both detailed routes
     - 26,026 at global route; 61,642 cells
   * - `eco_3 <eco_3.rst>`_
     - ECO at 1,000 ps on route_6: 77 threshold swaps in place, no wire changed; SIGNOFF PASS at commit 610c668
     - +10.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - not run
     - 0 (no reroute)
     - unchanged
   * - `handoff_2 <handoff_2.rst>`_
     - hand-off views of route_6 and eco_3, LEF check and port timing of the Liberty views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route_7 <route_7.rst>`_
     - commit 44859cc (route_6's flow) from an empty build folder in one run, with the ECO; every figure as in route_6
       and eco_3; SIGNOFF PASS for both
     - +3.6 (sign-off); ECO +10.0
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 after both detailed routes
     - 61,642 cells
   * - `hold_1 <hold_1.rst>`_
     - five trials of the hold repair and the tree's leaves, from route_7's placement to global route
     - +7.96 (trial E, global route)
     - 0
     - +10.06 (trial E)
     - 0
     - not routed
     - 1,003 hold buffers (trial E)
   * - `route_8 <route_8.rst>`_
     - clean rebuild of commit 36a4860 with the new hold repair; detailed route with no marker; repair after routing
       with three hold buffers and the whole block routed again (no marker); clock trim fixed at dea258f and run again;
       SIGNOFF PASS for both at commit dea258f
     - +3.6 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 after both detailed routes
     - 25,954 at global route; 60,291 cells, 1,015 hold buffers
   * - `eco_4 <eco_4.rst>`_
     - ECO at 1,000 ps on route_8: 54 threshold swaps in place, no wire changed; SIGNOFF PASS at dea258f, and again
       with the goals recomputed from route_8 at 4aa5403
     - +10.1 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not run
     - 0 (no reroute)
     - unchanged
   * - `handoff_3 <handoff_3.rst>`_
     - hand-off views of route_8 and eco_4, LEF check and port timing of the Liberty views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `reroute_3 <reroute_3.rst>`_
     - route of opened nets with every standing net held as a special net, on route_8's databases; trial A through
       sign-off (corner spacing failed); corner check with squares on held corners: 8 nets of the final database pass
       the router and sign-off's routing and DRC checks, the repair's 77 nets did not settle
     - not timed
     - not timed
     - not timed
     - not run
     - 0 router markers for 8 nets (200 s); 47 after the repair's second route with squares
     - unchanged
   * - `route_9 <route_9.rst>`_
     - route_8's flow from an empty build folder in one command of commit bfe620f, with the ECO; both final databases
       equal route_8's and eco_4's; SIGNOFF PASS for both, and the release runs of both pass (release 1.0)
     - +3.6 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 after both detailed routes
     - 60,291 cells, 1,015 hold buffers
   * - `eco_5 <eco_5.rst>`_
     - ECO at 1,000 ps on route_9: 54 threshold swaps in place, no wire changed, as eco_4; SIGNOFF PASS at bfe620f
     - +10.1 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not run
     - 0 (no reroute)
     - unchanged
   * - `handoff_4 <handoff_4.rst>`_
     - hand-off views of route_9 and eco_5 (release 1.0), LEF check and port timing of the Liberty views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `clear_1 <clear_1.rst>`_
     - revision 1.1 base: 334 point edits on route_9's final database, held route (2 markers, not used), whole route,
       5 threshold swaps, fill
     - +6.1 (flow)
     - 0
     - +0.6 (flow)
     - not run
     - 2 after the held route; 0 after the whole route
     - 60,625 cells, 8,492.8 um2
   * - `clear_1 <clear_1.rst>`_ (ECO)
     - revision 1.1 timing ECO at 1,000 ps on the 1.1 base: 48 threshold swaps in place, no wire changed
     - +10.3 (flow)
     - 0
     - +0.6 (flow)
     - not run
     - 0 (no reroute)
     - unchanged

   * - `eco_6 <eco_6.rst>`_
     - the 1.1 timing ECO round of run clear_1 in full: worst paths before, 48 threshold swaps by kind, figures before and after
     - +10.3 (sign-off)
     - 0
     - +0.6 (sign-off)
     - not run
     - 0 (no reroute)
     - unchanged
   * - `release_1_1 <release_1_1.rst>`_
     - release 1.1 from an empty folder: release 1.0's base (final DEF files equal route_9's), both 1.1 revisions (final DEF
       files equal clear_1's), both sign-off runs and ``--release`` runs, four hand-off folders, LEF and port comparisons
     - +5.9 / +10.3 (sign-off)
     - 0
     - +0.6 (sign-off)
     - not run
     - 0
     - 60,625 cells, 8,492.8 um2
   * - `placed_4a <placed_4a.rst>`_
     - four-lane part, first synthesis and detailed placement; outline fixed
     - +15.3
     - 0
     - -10.9
     - not routed
     - not routed
     - 33,223
   * - `placed_4b <placed_4b.rst>`_
     - four-lane part, detailed placement with the follow index from a register
     - +9.5
     - 0
     - -11.6
     - not routed
     - not routed
     - 33,438
   * - `placed_4c <placed_4c.rst>`_
     - four-lane part, detailed placement with counters in two halves and an 80 ps repair margin
     - +90.0
     - 0
     - -11.3
     - not routed
     - not routed
     - 33,329
   * - `route_4a <route_4a.rst>`_
     - four-lane part, first full pass: clock tree, route, repair by 7 threshold swaps, clock trim, GDS and sign-off
       (SIGNOFF FAIL: port skew, one routing marker, record)
     - +25.6 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 0
     - 1
     - 78,182 cells, 10,717.4 um2
   * - `route_4b <route_4b.rst>`_
     - four-lane part, closure at 1,040 ps: early clock gates buffered, descriptor macros apart, reset tree left to its
       registers, hold margins, second whole route, clock trim, GDS and sign-off (SIGNOFF PASS)
     - +19.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 80,313 cells, 10,946.1 um2
   * - `eco_4b <eco_4b.rst>`_
     - four-lane timing ECO at 1,000 ps: 5 threshold swaps on route_4b's routed database
     - +14.2 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - 0
     - 80,313 cells
   * - `release_2_0 <release_2_0.rst>`_
     - four-lane part with the ready mend from an empty folder: base at 1,040 ps (SIGNOFF PASS) and timing ECO at
       1,000 ps (4 threshold swaps), hand-off folders
     - +41.3 (sign-off), +12.1 (ECO)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0
     - 81,451 cells, 11,088.6 um2

The four-lane part's hand-off folders are recorded in `handoff_4b <handoff_4b.rst>`_ and `release_2_0
<release_2_0.rst>`_. A trial of revision 1.2's point
edits on release 1.0's global-route database is recorded in `ready_0 <ready_0.rst>`_, and a trial of its held route on release 1.0's
routed database in `ready_1 <ready_1.rst>`_. Revision 1.2's build on revision 1.1's base, with releases 1.0 and 1.1
built again and release 1.1's crossing figures, is recorded in `ready_2 <ready_2.rst>`_. A second start of that build, on a machine
that ran every stage about 2.5 times as long, is recorded in `ready_3 <ready_3.rst>`_. Its continuation in the same build folder, which
rebuilt release 1.0's base with its final DEF equal to the released one, is recorded in `ready_4 <ready_4.rst>`_.

The choice of three lanes from the first synthesis is recorded in `lanes <lanes.rst>`_.

The calibration of global routing's parasitic estimate against the extraction is recorded in
`rc_calibration <rc_calibration.rst>`_.

Where route_4's clock insertion delay goes is recorded in `clock_tree_1 <clock_tree_1.rst>`_, and where its cells and
hold buffers go in `cells_1 <cells_1.rst>`_; route_6's cells in `cells_2 <cells_2.rst>`_ and route_8's in
`cells_3 <cells_3.rst>`_, which stands for route_9 as well, whose final database is route_8's.
