route_3: rest macros apart, router clean, repair after routing stopped
=====================================================================

The flow ran from commit 5a8095a in an empty build folder at 8 threads, with the stacked rest macros 0.288 um apart
(route_2). Global routing and its repair ended with no overflow, +1.46 ps of setup slack, +8.76 ps of hold slack on
estimated parasitics and 64,941 cells.

The detailed route converged to no marker in 3,807 s::

  [INFO DRT-0199]   Number of violations = 17355.
  [INFO DRT-0199]   Number of violations = 2200.
  [INFO DRT-0199]   Number of violations = 1513.
  [INFO DRT-0199]   Number of violations = 26.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

The three M4 spacing markers of route_2 are gone. Sign-off was not run on this database.

Repair after routing
--------------------

The repair stage of commit b9209d7 (``flow/route_repair.tcl``) then ran on the routed database. On OpenROAD's extraction it
read, before repair::

  worst slack max 20.72
  worst slack min -23.77
  tns min -193.36

It inserted 1 buffer for slew and 295 hold buffers for 309 endpoints, and left 583 nets to route again. The router's first
pass over that database then reported 819,478 markers at 30% and was stopped. The likely cause is that the stage extracted
the wires in the same session that it later routed, and extract_parasitics drops the router's patches from the database in
memory, so every patched via was reported. This was not confirmed.

The stage now extracts in a session of its own (``flow/route_extract.tcl``) and reads the routed database untouched. It
has not been run in that form, so it is out of the make chain, and finish reads the detailed route's database as in
route_2. Until the stage runs clean, the routed database keeps the hold and slew misses that route_2's sign-off found.

====================== ============ ============
Figure                 route_2      route_3
====================== ============ ============
global route setup     +0.62 ps     +1.46 ps
global route hold      +9.70 ps     +8.76 ps
router markers         3            0
extracted setup        +22.94 ps    +20.72 ps
extracted hold         -12.84 ps    -23.77 ps
detailed route time    4,835 s      3,807 s
====================== ============ ============

Extracted figures are OpenROAD's at the slow and fast corners, not sign-off's.
