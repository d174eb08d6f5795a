ready_1: trial of revision 1.2's held route
==========================================

Revision 1.2's edit and route were run by hand on release 1.0's final database, rebuilt at 8 threads in this build folder
(its ``6_final.def`` equals ``runs/release_1_0.sha256``), which has the same AXI front end and reset tree near the ready
flops as revision 1.1's base. A scratch flow folder was used, with ``READY_EDIT_INPUT=../flow/6_final``. The machine was
shared with revision 1.1's whole route at 8 threads. No repair, timing or sign-off was run on the result.

``flow/ready_edit.tcl`` (4 threads) gave the edit of run ready_0 on the routed database: ``rst_n`` from ``net11953``, 3
new cells placed at most 0.594 um from their first places, 1,644 fill cells taken out, 7 nets opened.

Squares on held corners (the route of ``flow/route_held.tcl`` as the counter clear uses it)
------------------------------------------------------------------------------------------

``ready_route.tcl`` as committed before this run (two routes, 4 threads) ended in 366 s with 0 markers and 3 held corners
closer than the corner spacing, so the stage would have gone on to the whole block's route. The same procedure with six
routes allowed, run by hand, flagged 7, then 3 corners; the third route, with 10 squares, kept one router marker through
more than 60 stubborn-tile iterations and was stopped.

Flagged held nets opened
------------------------

Opening each flagged held net and routing it again with the others in the next round (6 threads)::

  ready_route: round 1, 7 nets, 0 markers, 7 held nets flagged, 134 s
  ready_route: round 2, 14 nets, 0 markers, 4 held nets flagged, 325 s
  ready_route: round 3, 18 nets, 0 markers, 1 held nets flagged, 519 s
  ready_route: round 4, 19 nets, 0 markers, 1 held nets flagged, 697 s
  ready_route: round 5, 20 nets, 0 markers, 0 held nets flagged, 864 s
  ready_route: the held route stands: 7 nets of the edit and 13 held nets opened, no marker, no held corner too close

The route's memory peaked at 8.7 GB. ``flow/ready_route.tcl`` now routes so, for at most 8 rounds and 1,800 s, and routes
the whole block from its guides only where a marker or a flagged corner remains. Whether the 1.1 base, whose wires all
differ from release 1.0's after the clear's whole route, ends clean the same way is known only from its own run.
