eco_4b: the four-lane timing ECO to 1,000 ps
============================================

``make perlite4-eco-gds THREADS=8`` ran the ECO stage (``flow/eco.tcl`` with ``perlite4/eco.patch``) on run route_4b's
final database and its extraction, with the functional clocks at 1,000 ps (``eco/perlite_func.sdc``), and wrote
``build/flow4/7_eco.odb`` and its GDS. The round holds every cell that drives a clock net, swaps thresholds on the failing
paths with a 10 ps margin, checks that every change is a swap in place, and applies the swaps to the routed database in a
session of its own, so that every wire stands.

Reach before the round
----------------------

``make perlite4-eco-reach`` timed route_4b's routed database with the ECO's constraints before the base was signed off
(setup at the slow corner, functional mode; every class meets hold at both corners and both modes, and shift meets setup):

============== ============ ================= ==========================================================
Class          Worst (ps)   Failing endpoints Worst path
============== ============ ================= ==========================================================
register       -20.77       22                ``u_scheduler.prio_u6[4]`` to ``g_context[6].rule[2]``
reset          +51.04       0                 ``rst_n`` to ``u_result_egress.fill[1]``
key            +46.42       0                 ``key_valid`` to ``u_key_ingress.entry1[26]``
result         +73.11       0                 ``res_ready`` to ``u_result_egress.queue[2][37]``
AXI            +513.15      0
crossing       +86.83       0
scan           +120.06      0
============== ============ ================= ==========================================================

Only register-to-register paths of the scheduler miss, and the reset keeps 51 ps, so the round needs no move on the reset
tree.

Round
-----

================================ ======================= =======================
Figure (the flow's extraction)   Before (route_4b)       After (eco_4b)
================================ ======================= =======================
setup at 1,000 ps, slow corner   -20.77 ps, TNS -363.8   +14.15 ps, TNS 0
hold, fast corner                +4.94 ps                +4.94 ps
threshold swaps                                          5 (4 LVT to SLVT, 1 RVT to SLVT)
swaps on a reset tree                                    0
cells added, removed or moved                            0
routed nets keeping their wires  82,094 of 82,094        82,094 of 82,094
================================ ======================= =======================

The swapped cells are ``_077111_`` (``OR5x1``), ``place16444`` (``BUFx5``), ``_107527_`` (``INVx2``), ``_115022_``
(``OA211x2``) and ``place12497`` (``BUFx2``). The stage took 212 s and 6.5 GB.

Sign-off
--------

``signoff run signoff/perlite4_eco.toml --record`` on ``7_eco.odb`` ran after the base's sign-off run, with the goals
computed from the base's own counts (80,313 placed cells and 10,946.1391 um2 from its placement check) and the frozen table
held against route_4b's final database. Its verdict is not in this record: when this commit was made the run had passed
design, bench, coverage, crossings, equiv, placement, frozen (25 of 25 items), grid, lvs, gatesim, rtl, electrical,
parasitics, slack (36 of 36 items, both modes at every corner at 1,000 ps), corners, macros, power, exceptions,
constrained, clocks (port skew with the tree frozen) and sdc, and drc, ir, mutants, routing, goals and record had not
finished. The project's own checks on ``7_eco.odb`` (``make perlite4-eco-own-checks``) were not run.
