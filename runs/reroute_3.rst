reroute_3: a detailed route of opened nets with every standing net held
=========================================================================

Route_8's databases (commit 36a4860 to the repair after routing, dea258f from the clock trim on) were copied and read by
OpenROAD 26Q2 at 4 threads in sessions outside the flow. The aim was a detailed route of a few changed nets on the routed
database that ends with no marker within a bounded time, which the routes of runs reroute_1, reroute_2 and route_6 never
reached.

Method
------

Runs reroute_1 and reroute_2 found that the router, reading the stored wires as ordinary nets, finds 646 to 659 M1 and
M2 markers on them with no net changed, cannot clear them, and visits the whole block in each pass. The method here does
not let the router touch a standing net at all (``flow/route_held.tcl``, commit 2623f5f; the corner check below came later):

- Each net that has a wire and is not opened becomes a special net for the route. Its stored shapes become fixed special
  boxes: every segment and via that OpenDB's path iterator gives (vias as the boxes of their layers), and every patch
  that the main route stored as a RECT operation, which the path iterator does not give (114,086 in route_8's repair
  database). Its guides are taken out of the router's way.
- The stored access points are destroyed and every pin's preferred ones cleared before the route (see below).
- ``detailed_route`` runs with the main route's layers (``set_routing_layers -signal M2-M7 -clock M4-M7``). It routes
  the opened nets alone and checks them against every fixed shape.
- The router destroys the stored wires of the nets that it holds as special (found in session 1 below: every one of
  61,536 held nets came back without a wire). So the result is a copy of the input database file in which only the
  opened nets get the router's new wires, each copied wire compared with the router's. Every other wire, guide, rule and
  access point is the file's.

``make reroute-check`` (``scripts/reroute_check.tcl``) opens ``REROUTE_NETS`` routed signal nets of two to four pins,
spread over the name order, and every net of the database that has pins and no wire (the nets that a repair opened),
routes them so, and judges the written database: no router marker, the time bound kept, every opened net with a wire,
every standing wire (opcodes and data), guide count and non-default rule as in the input.

Sessions
--------

======= ======================================================= ================ ========== ========== =============
Session Database and nets opened                                Router's passes  Route time Peak memory Result
======= ======================================================= ================ ========== ========== =============
1       ``5_3_repaired.odb`` (repair after routing), its 77     123, 9, 1, 1, 0  185 s      12.4 GB    segmentation
        opened nets, 6 threads; patches not held                                                       fault at the
                                                                                                       router's end
2       as 1, access points cleared first, 4 threads            123, 9, 1, 1, 0  348 s      12.7 GB    0 markers; every
                                                                                                       held net's wire
                                                                                                       destroyed
3       ``make reroute-check`` on ``5_3_repaired.odb``: its 77  134, 17, 1, 1, 0 438 s      12.1 GB    passed
        opened nets and 8 more
4       ``make reroute-check`` on ``6_final.odb`` (fill in),    0                46 s       9.4 GB     passed
        8 nets
5       as 4 with ``REROUTE_SECONDS=10``                        0                59 s       not read   failed, as it
                                                                                                       should
======= ======================================================= ================ ========== ========== =============

Sessions 1 to 5 ran the method of commit 2623f5f, before the corner check below: their check did not judge corner
spacing, which the route breaks (see trial A). Route time is from the call of the route to its return, including the making of the held boxes and the copy; the router
read 2,075 guides in session 3 and 45 in session 4. Pin access found an access point for every standard-cell pin
(``#stdCellPinNoAp = 0``) in each session.

Session 1 stopped in the router's last step, ``io::Writer::updateDbAccessPoints``, in ``dbITerm::setAccessPoint``
(signal 11), after the route itself had ended with no marker. Destroying the stored access points and clearing every
pin's preferred ones before the route (session 2) removed the fault. The cause inside the router was not traced.

Session 3's log::

  reroute_check: .../5_3_repaired.odb, 61536 routed nets, 77 without a wire, 8 opened: _006641_ _013987_ _021712_
    _029490_ _037273_ _045218_ _052452_ {g_lane\[2\].u_lane_front.offset\[6\]}
  route_opened_nets_held: 85 nets opened, 61528 nets held with 2713441 boxes
  [INFO DRT-0199]   Number of violations = 134.
  [INFO DRT-0199]   Number of violations = 17.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  reroute_check: 85 nets routed, 0 markers, 438 s (bound 1200 s), 0 standing nets changed
  reroute_check: passed

Session 4's log::

  reroute_check: .../6_final.odb, 61613 routed nets, 0 without a wire, 8 opened: _006622_ _013985_ _021715_ _029500_
    _037290_ _045252_ _052467_ {g_lane\[2\].u_sorted_list.g_entry\[18\].u_clock_gate.enable}
  route_opened_nets_held: 8 nets opened, 61605 nets held with 2720450 boxes
  [INFO DRT-0199]   Number of violations = 0.
  reroute_check: 8 nets routed, 0 markers, 46 s (bound 1200 s), 0 standing nets changed
  reroute_check: passed

Session 5 failed on its bound: ``reroute_check: failed: the route took 59 s, over the bound of 10 s``.

In session 3 the router's first two passes took 130 s and 160 s, since the 77 nets of the repair lie all over the
block; the passes after them took seconds.

Through sign-off: corner spacing
---------------------------------

Trial A put the method into the repair after routing (commit 355fa24: ``flow/route_incremental.tcl`` routes the nets
that the repair opened, in place of the whole block's second route) and ran it from route_8's routed database at 6
threads in a copy of route_8's build folder, then the clock trim, fill, GDS and a sign-off run of the base. The repair
changed 31 cells and 24 nets; 77 nets had no wire in its database (53 more than it opened itself; which step took their
wires was not traced), and they were routed to no router marker in 243 s. Sign-off failed two checks, both on corner
spacing between a new wire and a held one, and passed every other::

  FAIL  routing      5 of 7 items passed, 769 s
          fail rules/Corner_Spacing/M2: 29 in .../routing/violations.txt: _000138_ and _015635_ at 142.236 39.051 um, ...
          fail rules/Corner_Spacing/M3: 23 in .../routing/violations.txt: _000633_ and
            g_lane[1].u_lane_front.descriptor_write_d1 at 105.219 60.273 um, ...
  FAIL  drc          3 of 5 items passed, 920 s
          fail rule/M2.S.6: 12 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
          fail rule/M3.S.6: 20 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
  SIGNOFF FAIL perlite (not signed off): 26 passed; failed: routing, drc

At (119.115, 57.111) um, for one, the new wire of ``net10900`` ends on M3 at (119.106, 57.107) and the held via
enclosure of ``_003278_`` starts at (119.124, 57.115): 18 nm by 8 nm, under the 20 nm of the tech LEF's
``LEF58_CORNERSPACING`` on M3. The router had held the new wires to every other rule against the held boxes, but not
to corner spacing, so the flow went back to the whole block's second route (commit 697a398) and the method gained a
check of its own:

- After each route, every box of a new wire is compared with every held box near it on the same layer. Two boxes
  apart in both x and y flag the held net when the larger of the two gaps is under the layer's ``CORNERSPACING``
  spacing (M1 18 nm, M2 and M3 20 nm, M4 to M7 40 nm, read from the tech LEF). Boxes of a net are not merged, so a
  corner inside a net's own shape may be flagged too.
- Trial B (commits 316f62f to 964c523 on branch route-held2) opened each flagged held net with its own guides and routed every opened net
  again. Run on trial A's database with the 77 nets as new, the check flagged 121 held nets, among them the held net
  of each of sign-off's 52 pairs (none missed), so it fails on the database that sign-off failed. Its second route,
  of 198 nets, first stopped with DRT-0218 (guide not connected) on every reopened net, since the router keeps its
  first reading of the design between two routes in one session (making the guides again in reverse order, commit
  c794453, did not help); each route now runs in a session of its own that reads the database file, and the
  error did not come back. The second route then left 532, 99, 85, 28, 28, 24 and 24 markers after its first seven
  passes: the reopened nets, routed afresh among fixed wires, did not settle. It was stopped by hand so that the
  release rebuild could have the memory.
- The method now keeps the opened nets as they are and adds a square of metal on each flagged held corner for the
  next route, only in the route's session; the router keeps its minimum spacing from the square, which puts the new
  wire at least the corner spacing from the corner (the side of the square follows from the two spacings: 2 nm on M2
  and M3, 14 nm on M4 and M5, 8 nm on M6 and M7). The check is now the diagonal distance, as the rule states, between
  corners of each net's merged shape (a corner that another box of the same net covers beside it is not one); boxes
  already given a square are not checked again. At most five routes; the route fails if a corner is still flagged
  (commit b6e92b5).

Sessions with the corner check
------------------------------

======= ======================================================= =================================== ========== ==========
Session Database, nets opened, method                           Routes                              Time       Result
======= ======================================================= =================================== ========== ==========
6       ``5_3_repaired.odb``, its 77 nets; squares, corners     1: 0 markers, 139 corners flagged;  stopped    stalled
        not merged (5 threads)                                  2 (139 squares): 230, 105, 98, 64,  by hand
                                                                62, 61, 61 markers
7       ``6_final.odb``, 8 nets; squares, corners not merged    1: 0 markers, 3 corners flagged;    195 s      passed
        (5 threads)                                             2 (3 squares): 3, 0 markers, 0
                                                                corners flagged
8       ``5_3_repaired.odb``, its 77 nets; squares, corners of  1: 0 markers, 52 corners flagged;   stopped    stalled
        the merged shapes (b6e92b5, 5 threads)                  2 (52 squares): 196, 73, 82, 62,    by hand
                                                                52, 49, 47, 47 markers
9       ``6_final.odb``, 8 nets, as 8 (b6e92b5, 5 threads,      1: 0 markers, 1 corner flagged;     200 s      passed
        7.2 GB)                                                 2 (1 square): 0 markers, 0 corners
                                                                flagged
10      as 9 with ``REROUTE_ROUNDS=1``                          1: 0 markers, 1 corner flagged      102 s      failed, as
                                                                                                               it should
======= ======================================================= =================================== ========== ==========

Session 10 ended ``reroute_check: failed: 1 held corners stay closer than corner spacing to new wires``: the check
fails on a route that leaves a flagged corner. On the repair database the first route flags 52 held corners with the merged-shape check, as many as sign-off's
corner-spacing pairs on trial A's route of the same nets (whose database was not kept, so the two lists were not
compared one to one). The second route, with a square on each, did not settle: most of the markers that stayed appear
to lie where a new wire must reach a pin beside the held corner, which only a route of the held net could free; that was
not tried with this check.

The databases of sessions 7 and 9 (``6_final.odb`` with the 8 nets routed) were each streamed to GDS with the flow's
KLayout technology and given to sign-off's routing and DRC checks (``signoff run signoff/perlite.toml --only
routing,drc``) in a copy of the build folder. Session 7's::

  PASS  routing      6 of 6 items passed, 646 s
  PASS  drc          3 of 3 items passed, 2216 s
          note: the deck ran on 138 of the die's 690 windows; --seed draws others
  SIGNOFF PARTIAL perlite (not signed off): 2 passed; not run: ...

Session 9's routing check, in a run whose DRC was stopped by a memory guard while the release build's sign-off ran,
and its DRC in a run of its own (``--only drc``)::

  PASS  routing      6 of 6 items passed, 599 s
  PASS  drc          3 of 3 items passed, 1922 s
          note: the deck ran on 138 of the die's 690 windows; --seed draws others

The routing check covers the whole block; the DRC deck covers the windows drawn, which were not compared with the 8
nets' places. Session 9's check flagged one corner where session 7's, which did not merge a net's boxes, flagged
three.

What this does not show
-----------------------

- The router checks the new wires against the held shapes, not the held shapes against each other or against a cell
  that the repair placed or moved: both are fixed to it. The held wires passed the main route's checks as they stand,
  but a held wire near a newly placed cell is checked only by sign-off.
- Why the router finds markers in its own stored wires when it reads them as ordinary nets (reroute_1, reroute_2) was
  not found; the method avoids the question. Why it does not apply corner spacing to special wires was not traced
  either.
