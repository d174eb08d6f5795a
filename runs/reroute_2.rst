reroute_2: spacing markers in the stored wires of a routed database
===================================================================

Route_5's routed database (``5_2_route.odb``, 63,083 nets, 67,988 instances, no fill cells, 0 markers at the end of
its main route) was copied and read by OpenROAD 26Q2 at 6 threads in sessions outside the flow, each under the router
lock and each run by itself. The aim was to list the markers that the router finds in the stored wires with no net
changed, to find their cause, and to route a few opened nets on that database to no marker.

======== ==================================================================== =============================== ===========
Session  Database and change                                                  Router's first pass             Ended
======== ==================================================================== =============================== ===========
D        ``5_2_route.odb``, no net changed                                    646 markers, 27.1 min           second pass, out of memory
E        ``5_2_route.odb``, rule taken off 127 of the 254 clock nets with one 153 markers at 30%              first pass, termination signal
F        ``make reroute-check`` with the rules of standing nets taken off     not started                     withdrawn
======== ==================================================================== =============================== ===========

Each session read the database, set the main route's layers (``set_routing_layers -signal M2-M7 -clock M4-M7`` after
``source flow/settings.tcl``) and ran ``detailed_route -output_drc FILE -drc_report_iter_step 1 -droute_end_iter 1
-verbose 1`` (session D without ``-drc_report_iter_step``). ``-droute_end_iter 1`` does not stop the router after its
first pass: session D went on into a second.

The router's own lines
----------------------

Pin access was computed again for every instance (3.8 min at 6 threads), and every guide was read, as in reroute_1::

  #scanned instances     = 67988
  #stdCellPinNoAp        = 0
  [INFO DRT-0157] Number of guides:     675095
  [INFO DRT-0184] Done with 312737 vertical wires in 11 frboxes and 231945 horizontal wires in 8 frboxes.

Session D's first pass, with no net changed::

  Completing 20% with 0 violations.
  Completing 30% with 286 violations.
  Completing 50% with 472 violations.
  Completing 80% with 583 violations.
  Completing 100% with 646 violations.
  [INFO DRT-0199]   Number of violations = 646.
  Viol/Layer          M1     M2
  Metal Spacing      273    373
  [INFO DRT-0267] cpu time = 02:37:17, elapsed time = 00:27:04, memory = 26139.52 (MB), peak = 27972.01 (MB)
  Total wire length = 605190 um.
  Total number of vias = 695752.

Wire length and via count equal the main route's final figures, so nothing moved. The marker list was to be written at
the end of the run. The session was killed by the kernel's out-of-memory handler three minutes into its second pass,
while a ``drt::check_drc`` session over a 100 x 100 um box ran beside it and reached 24.5 GB, so no list was written.

Session E read a copy in which every other clock net with a rule, in name order, had its rule taken off
(``$net setNonDefaultRule NULL``, 127 nets, no wire changed)::

  Completing 20% with 0 violations.
  Completing 30% with 153 violations.

It was ended by a termination signal from outside the session at 30% of its first pass, again before any list was
written.

What the stored wires hold
--------------------------

The database was written as DEF (``write_def``), and the M1 and M2 shapes of every net's wires (path segments, via
enclosures and patch rectangles) were compared with each other and with the cells' pins and obstructions and the power
rails.

* No two shapes of different nets on M1 or M2 lie closer than 18 nm, the layers' ``SPACING``. The stored wires hold no
  spacing error at the default rule, so the markers come from a larger spacing.
* 254 nets, all clock nets, carry one of 121 rules ``CTS_NDR_*`` from the tree builder. Each keeps the default width and
  doubles the spacing, to 36 nm on M1 to M3.
* Near its pins a clock net's wire is stored without its rule (``TAPER`` in the DEF): all 700 of its M1 via enclosures,
  1,329 of 1,466 M2 via enclosures, all 478 of its M2 patch rectangles and 247 of 365 M2 path segments. The router drew
  these at the default rule in the main route.
* No piece stored with the rule lies within 36 nm of another net on M1 or M2. Of the pieces stored without it, 368 M1
  via enclosures and, on M2, 727 via enclosures, 318 patch rectangles and 51 segments do, in 223 of the 254 nets. On
  M1 the other shape is the VDD or VSS rail (346) or a cell obstruction (69), on M2 a rail (1,051) or another net's
  wire (71).

``drt::check_drc``, the router's checker run alone, found no marker in three boxes of 2 to 3 um around such clock
pins, and over a 100 x 100 um box it found 223 markers of other kinds (end-of-line keep-out, corner spacing, 25 metal
spacing on M2) and none on M1. Its view differs from that of the router's pass, so it was not used further.

Diagnosis
---------

The data point to the clock tree's double spacing, applied on reading to the parts of the clock wires that the main
route drew at the default rule next to their pins. Against the M1 and M2 power rails, cell obstructions and neighbouring
wires, which lie 18 to 35 nm from those parts (25 nm on M1 and 27 nm on M2 for most), a 36 nm rule fails, and no net is
opened there, so the router does not take the wires up and the markers stay.

Three findings support this. The stored shapes are clean at 18 nm, so only a rule wider than the default can give a
spacing marker. Taking the rule off half of the clock nets halved the markers at the same point of the pass (153
against 286). The clock pieces that the rule would put in error, 368 on M1 and about 1,100 on M2, come to the same order
as the 273 and 373 markers.

Not shown is the router's own marker list, so no marker was tied to its net and shape one by one, and the 153 markers
left in session E were not traced to the clock nets that kept their rule.

Fix
---

``route_opened_nets`` in ``flow/reroute.tcl`` now also takes the rule off every standing net while the router runs,
and puts it back after it, as it does with the guides. Opened nets keep their rules, so a clock net that is opened is
routed with its double spacing. A wire of an opened net may then come to 18 nm of a standing clock wire, where the
rule asked for 36 nm. That is legal, but it loses the rule's extra spacing at that point.

``scripts/reroute_check.tcl`` now also fails when any net's rule differs after the route from what it was before.

The repair stage after routing still calls ``detailed_route`` directly, so it meets the same markers. It should call
``route_opened_nets`` once the check has passed on a routed base, and ``flow/reroute.tcl`` would then join that stage's
inputs. That re-keys the repair stage only.

The main route needs no change. It writes the pieces near the pins without the rule, which is how the database keeps
them.

The check
---------

On a copy of ``4_2_cts_repair.odb``, which holds no routed net, the check failed as it should (the folder is left out
here)::

  Error: reroute_check.tcl, 53 reroute_check: 4_2_cts_repair.odb holds no routed net
  make: *** [Makefile:360: reroute-check] Error 1

Session F, ``make reroute-check FLOW_DIR=... REPORT_THREADS=6`` on the copy of ``5_2_route.odb``, waited 40 minutes for
the router lock behind another route and was withdrawn before it started. Whether 8 opened nets route to no marker
within ``REROUTE_SECONDS`` with the rules taken off, and whether the standing nets' wires stay as they were, is
therefore not shown. A run of ``route_opened_nets`` with the router replaced by a stub, on the same copy with
``clk_regs`` and one signal net opened, saw one net with a rule and 31 guides while the stub ran, and found all 254
rules and 675,095 guides back in place after it.

========================================== ============================== ==============================
Figure (``5_2_route.odb``, 6 threads)      Every rule in place (D)        Half the clock rules off (E)
========================================== ============================== ==============================
pin access                                 3.8 min, every instance        3.8 min, every instance
markers at 30% of the first pass           286                            153
markers after the first pass               646 (273 M1, 373 M2)           not reached
first pass                                 27.1 min                       not reached
peak memory                                28.0 GB                        25.0 GB at 30%
========================================== ============================== ==============================

Not checked
-----------

No session wrote the router's marker list, so the markers' nets, pins and shapes were classified from the stored
geometry and not from the list. No route ended with no marker, and the standing nets' wires were not compared after a
route. A route with the rules taken off from every clock net was not run. Which part of the router drops the
difference between the two kinds of piece when it reads the wires was not looked at. A repair route that opens a clock
net was not tried. No sign-off deck was run on the marker locations.

In the flow
-----------

The repair stage after routing of run route_6 was the first to route nets again on a routed database with this fix
(runs/route_6). Across its reroutes, each of which visited the whole block in every pass, no M1 marker and no M2 spacing
marker of the stored-wire kind came back; the markers that did were shorts, end-of-line and cut-spacing markers on M2 to
M4 around the opened nets. With the standing nets' guides taken out, though, one reroute that ended with no marker had
left 82 standing nets without a wire and 337 with other wires: the router rips up standing nets near its markers, and
without their guides it does not route them back. ``route_opened_nets`` therefore no longer takes the guides out; it sets
aside only the clock rules, and the repair stage fails when a net of two or more pins holds no wire after the route.
The stub test above was not repeated after that change.
