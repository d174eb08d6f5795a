reroute_1: detailed routing again on the routed database
========================================================

Route_4's routed database (``5_2_route.odb``, 71,449 routed signal nets, 76,469 instances, no fill cells) was read by
OpenROAD 26Q2 at 4 threads in sessions outside the flow, each on a copy of the database and each run by itself. The aim
was to find why the repair stage's router stalled at 691 markers after rerouting 12 nets (route_4), and to route a few
opened nets on that database to no marker within a time bound.

======== =================================================================== =========================== ===========
Session  Database and change                                                 Router's first pass         Ended
======== =================================================================== =========================== ===========
A        ``5_2_route.odb``, no net changed, every guide in place             659 markers, 34.7 min       by hand, second pass
B        ``5_2_route.odb``, 8 nets opened, the other nets' guides taken out  293 markers at 30%          by hand, first pass
C        ``5_2_route.odb``, no net changed, guides kept for 415 nets only    659 markers, 31.7 min       no message
======== =================================================================== =========================== ===========

What the router reads
---------------------

Global routing writes its guides into the database and the detailed route keeps them. ``5_1_global_route.odb``,
``5_2_route.odb``, ``5_3_route_repair.odb`` and ``6_final.odb`` each hold 717,550 guides, one set for every one of the
71,449 signal nets. The routed databases also hold the main route's access points for all 241,460 standard-cell pins.
``global_route -start_incremental`` and ``-end_incremental`` with no changed net leave every guide as it was.

The router computes pin access again for every instance, not only for changed ones, and finds the same numbers as the
main route. This took 5.9 to 6.6 min at 4 threads in each session (2.9 min at 8 threads in the main route)::

  #scanned instances     = 76469
  #unique  instances     = 299
  #stdCellValidViaAp     = 6554
  #stdCellPinNoAp        = 0
  #macroValidPlanarAp    = 4624

A session that ran ``pin_access`` alone on the database wrote new access points for 239,928 of the 245,459 signal pins,
and every pin's preferred access points had the same position, layer and number of vias as the stored ones, so pin
access does not change between the sessions. Tracks, blockages and routing layers are read from the same database and
settings as in the main route (M2 to M7 for signals, M4 to M7 for clocks, no via-in-pin layers, no ``-droute_end_iter``
and no ``-or_seed``), and the router printed the same track patterns and skipped blockages.

With every guide in place (session A), the router assigns tracks to all of them again, as in the main route, and its
first pass takes the whole design::

  [INFO DRT-0157] Number of guides:     717550
  [INFO DRT-0184] Done with 334402 vertical wires in 11 frboxes and 245322 horizontal wires in 8 frboxes.
  [INFO DRT-0199]   Number of violations = 659.
  Viol/Layer          M1     M2
  Metal Spacing      266    393
  [INFO DRT-0267] cpu time = 02:16:20, elapsed time = 00:34:43, memory = 25162.70 (MB), peak = 26491.86 (MB)
  Total wire length = 592248 um.
  Total number of vias = 724514.

Wire length and via count equal the main route's final figures, so the pass moved no wire. The markers are those of
route_4's stalled repair (267 and 395 spacing markers on M1 and M2 there, with 9 shorts that the 12 new nets added), and
they appear with no net changed.

With the other nets' guides taken out (session B), the router read 49 guides for the 8 opened nets and assigned 44 wires
to tracks. Its first pass still took the same time and memory over the whole block, and reported 293 markers at 30%,
against 292 in session A at the same point. Session C kept the guides of the 415 nets inside a 10 um window and reported
the same 659 markers after its first pass.

Diagnosis
---------

Two things stand in the way of an incremental route on this database.

Every net keeps its global route guide, so ``detailed_route`` treats every net as one to route. The repair stage's run
in route_4 therefore took up the whole design rather than 12 nets.

Apart from that, the router's first pass visits every part of the block whatever it routes, and finds 659 spacing
markers on M1 and M2 in the routed wires as they are read back from the database. The main route's session ended with
none of them. They come in the same numbers at the same points of the pass in sessions A, B and C (none in the first
fifth, 292 at 30%, 474 at 50%, 587 at 80%), so they lie in fixed places of the stored wiring and not near the opened
nets. The router does not clear them (676 at 80% of route_4's second pass), which is the stall.

Their nets and cells were not found. Session C was to write the marker list at the end of its second pass, but it ended
there without a message and wrote no report. Why the wires read back differ from the router's own view at the end of the
main route is therefore open. Candidates are shapes that the router writes after its final check, and the patches in the
stored wires (122,125 rectangles in 47,128 nets).

Fix proposed
------------

``flow/reroute.tcl`` holds ``route_opened_nets``, which takes out the guides of every net that stands, runs
``detailed_route`` with the main route's layers, puts the guides back, and returns the router's marker count. Session B
shows that it limits routing to the opened nets. ``scripts/reroute_check.tcl`` (``make reroute-check``) opens 8 signal
nets of two to four pins, spread over the netlist, routes them with that procedure, and fails when a marker remains,
when the route takes longer than ``REROUTE_SECONDS`` (3,000 s), when an opened net has no wire, when the wire of a
standing net changed, or when a guide was lost. On a copy of ``5_1_global_route.odb``, which holds no routed net, it
failed as it should (the folder is left out here)::

  Error: reroute_check.tcl, 47 reroute_check: 5_1_global_route.odb holds no routed net
  make: *** [Makefile:285: reroute-check] Error 1

The check did not pass on ``5_2_route.odb``. Session B was its run there, stopped in the first pass with 293 markers at
30%, where session A had 292 with no net opened, so the check would have failed on markers. The repair stage was
therefore left as it is. The procedure should take the place of its direct ``detailed_route`` call once the stored
markers are understood. If their cause lies in what the main route writes, ``flow/detail_route.tcl`` changes too, which
re-keys the main route.

=========================================== ================================== ==================================
Figure (``5_2_route.odb``, 4 threads)       Every guide in place (A)           Standing guides taken out (B)
=========================================== ================================== ==================================
guides read                                 717,550                            49
wires assigned to tracks                    579,724                            44
pin access                                  6.6 min, every instance            6.2 min, every instance
first pass                                  34.7 min, 659 markers              same pace, 293 markers at 30%
peak memory                                 26.5 GB                            26.9 GB at 30%
=========================================== ================================== ==================================

Not checked
-----------

No run ended with no marker, so convergence within a bound was not shown. ``6_final.odb`` with its 707,023 fill cells
was not routed. The wires of standing nets were not compared after a route, because no route ended. No sign-off deck was
run on the marker locations, so whether the 659 markers are real spacing errors in the GDS is not known.
