hold_1: where the hold buffers come from, and five trials to global route
=========================================================================

Route_6 carried 2,366 hold buffers, over the aim of 2,000: 1,131 at the key and AXI inputs, 1,122 between registers
(906 of them on SRAM read paths) and 113 on scan paths. Of these, 2,202 came from the repair after the tree and 146 from
global routing's repair. The trials below ran from route_7's placed database (``3_3_placed``, commit 44859cc, which gave
route_6's figures again to the buffer) through the tree, the scan restitch, the repair after the tree and global
routing, in a build folder of their own at 6 threads, beside route_7's detailed route at 8.

Cause
-----

The tree's database before repair (``4_1b_scan_restitch``, placement estimate, fast corner, scan_en at 0) was read
with ``report_checks -format full_clock_expanded``. An input's minimum delay of 0 counts from a register near the
clock's mean arrival, and the timer gives that reference no reconvergence credit, so the derates act on both clock paths
in full. A path between two registers of the same leaves got 36.1 ps back::

  8.0  362.8   clock uncertainty
 -36.1  326.8   clock reconvergence pessimism

and the path from ``key_tag[3]`` to ``u_key_ingress.entry0[3]`` got none::

  8.0  362.9   clock uncertainty
  0.0  362.9   clock reconvergence pessimism
             -62.3   slack (VIOLATED)

Every failing input endpoint on ``clk`` was clocked 20 ps or more after the mean, and the miss grew with the lateness:

============================ =========== ============
Capture clock after the mean Endpoints   Mean slack
============================ =========== ============
20 to 30 ps                  171         -18.6 ps
30 to 40 ps                  153         -37.4 ps
50 to 60 ps                  33          -59.4 ps
============================ =========== ============

The latest of them sit at the key port on the west edge. Their leaf buffers (``clkbuf_leaf_116`` to ``119``) are driven
by ``clkbuf_6_16__f`` from 92 to 115 um away, whose wire reached the leaf with a slew of 91 ps. 73 leaf buffers stood
more than 40 um from their driver.

Trials
------

=== ============================================================== ============ ========== ============= ==========
Run Change (to the flow at 44859cc)                                After tree   Global     Setup at      Hold at
                                                                   buffers      route      global route  global route
=== ============================================================== ============ ========== ============= ==========
\-  none (route_7)                                                 2,202        146        +6.34 ps      +10.01 ps
A   a far leaf buffer (over 40 um) moved to the nearest leaf       2,235        161        +11.56 ps     +10.04 ps
    driver at most half as far with room (11 moved)
B   the leaf buffer of a late input register driven from one       2,580        88         +6.40 ps      +9.67 ps
    level higher (45 leaves)
C   cells on failing hold paths to the next slower threshold       2,048        22         +0.16 ps      +10.03 ps
    before buffering (909 cells), setup floor 30 ps
D   C, with the kit's HB delay cells allowed in every hold repair  916          87         -83.00 ps     +10.06 ps
E   C, with the HB delay cells allowed after the tree only         916          87         +7.96 ps      +10.06 ps
=== ============================================================== ============ ========== ============= ==========

A and B moved whole leaves, so the registers that an input reaches were clocked earlier, but so was everything that
they launch, and the registers downstream took more hold buffers than the inputs gave up. A left the key port's leaves
where they were, since no driver nearer than half the distance had room.

C swaps cells with setup room on each failing path to a slower threshold before any buffer goes in. D frees the kit's
HB1xp67 to HB4xp67 delay cells (RVT), which the platform bars with the other ``*xp*`` cells. At global route two
HB4xp67 on ``rst_n``'s paths took 112 and 115 ps at the slow corner::

  1    1.3   42.9  112.5  968.9 v hold13067/Y (HB4xp67_ASAP7_75t_R)
  1    0.8   34.6  115.0 1548.9 v hold12606/Y (HB4xp67_ASAP7_75t_R)
                             -83.0   slack (VIOLATED)

E keeps the delay cells to the repair after the tree, where setup had room, and global routing's repair to RVT buffers.
It took the hold buffers to global route from 2,348 to 1,003, with setup better than before. E went into the flow at
commit 36a4860 (``flow/repair_hold.tcl``, ``flow/cts_repair.tcl``).

Not checked
-----------

The trials were judged at global route, on its estimate. Whether the HB cells route as cleanly as buffers, and what
remains after extraction, the repair after routing and sign-off, is route_8's. The classes of the 1,003 buffers were not
counted at this stage. Trials A and B stayed out of the flow.
