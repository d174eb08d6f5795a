release_1_1: release 1.1 built from an empty folder
=====================================================

A clean clone of commit b12e8ba, with ``build`` linked to an empty folder, ran ``make signoff THREADS=8``: release 1.0's
base as the start, then the 1.1 base and the 1.1 timing ECO, both sign-off runs of 1.1 and the project's own checks on
both 1.1 final databases. ``make eco-gds THREADS=8`` then built release 1.0's ECO on the same folder, and ``make
check-release-1.0`` compared release 1.0's final DEF files. The clone was then brought to commit 59904bd (the hand-off
checks of 1.1 and ``signoff/pending``; no input of any stage's key changed, and no stage ran again) for the release runs,
the hand-off folders of all four revisions and the 1.1 hand-off checks.

While ``make signoff`` ran, for its first 40 minutes, other work shared the machine: two sign-off runs on the build folder of
run clear_1 (stopped after 18 minutes to leave memory for the detailed route), the 1.1 ECO's hand-off there at 2 threads and
the port timing comparison at 2 threads. The stage times are therefore not a clean measure of the flow's speed.

Release 1.0 as before
---------------------

Every stage of release 1.0 ran from synthesis. Its final DEF files equal run route_9's (``runs/release_1_0.sha256``)::

  cd build/flow && sha256sum --check .../runs/release_1_0.sha256
  6_final.def: OK
  7_eco.def: OK

The 1.1 revisions' final DEF files also equal those of run clear_1 byte for byte (sha256 ``ad393232...`` for
``6_final.def``, ``8292c685...`` for ``7_eco.def``), so the figures of runs clear_1 and eco_6 stand for this build. The
held route of the clear again ended with 2 markers and 70 held corners too close (661 s), and the whole block's route from
its guides again ended with no marker.

Stage times
-----------

From ``build/flow/times.txt`` and ``build/flow11/times.txt``, at 8 threads:

======================= ========== ======================= ==========
Release 1.0 stage       Time (s)   Revision 1.1 stage      Time (s)
======================= ========== ======================= ==========
synth                   82         synth11 (reference)     62
scan to grid            6          clear_edit              27
global_place            141        clear_route             3,156
scan_stitch, repair     48         (held 661, whole rest)
detail_place            19         clear_repair            75
cts, scan_restitch      249        clear_finish            60
cts_repair              144        gds11                   9
global_route            183        eco11                   117
detail_route            3,146      eco_gds11               9
route_repair            3,643
clock_trim, finish      161
======================= ========== ======================= ==========

Release 1.0's stages took 8,273 s (2 h 18 min), revision 1.1's 3,453 s (58 min). The whole ``make signoff`` took 12,711 s
(3 h 32 min), sign-off runs and own checks included; ``make eco-gds`` for release 1.0's ECO took 131 s more. The detailed
routes peaked at 28.9 GB (release 1.0) and 29.1 GB (the clear's whole route).

Sign-off
--------

``make signoff`` ran both configurations side by side at 7 jobs each::

  SIGNOFF PASS perlite11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS perlite11_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: every check passed

The record check compared the figures with ``runs/signoff.csv`` (run clear_1's rows) and passed. The 1.1 base: setup
+5.9 ps and hold +0.6 ps at 1,040 ps in both modes at every corner, 338 cells changed (at most 1,205), 30.856 um2 added (at
most 84.6), 90.93 mW (estimate), 2.0 cycles per key, the frozen check against release 1.0's base passed. The 1.1 ECO: setup
+10.3 ps and hold +0.6 ps at 1,000 ps, 48 cells changed (at most 3,031), 0.006 um2 added (at most 84.92), 93.10 mW
(estimate), 2.0 cycles per key, the frozen check against the 1.1 base passed. ``lock`` is not applicable in the clone,
which has no locked folder beside it; ``signoff lock`` in the project's checkout gave LOCK PASS.

The project's own checks passed on both 1.1 final databases: scan shift through every chain and the four-state reset
simulation on both, the damaged-netlist self-test on the base (both simulations fail on the damaged copies), SLVT share
(75 cells, 0.1%, in the base; 123, 0.2%, in the ECO; at most 35%), the cell report (60,625 cells, 8,492.8 um2) and the
floorplan and chain check on both.

Release runs
------------

``signoff run signoff/perlite11.toml --release`` and ``signoff run signoff/perlite11_eco.toml --release`` ran side by
side on the same build at commit 59904bd, at 4 jobs each, each with its own ``--out``::

  SIGNOFF PASS perlite11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS perlite11_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the goals (5 of 5 and 6 of 6) and the record check against ``runs/signoff.csv`` (17 of 17 figures each) among them.
The project's own row in ``signoff/pending`` (the LEF, below) was not one of sign-off's checks and did not enter either
verdict. It has since been closed (see the LEF comparison below).

Hand-off
--------

``make handoff eco-handoff handoff-1.1 eco-handoff-1.1 THREADS=4`` wrote the four hand-off folders (666 s), each with
every view and a passing LEF check. The Liberty views and LEF files of all four equal those written from run clear_1's and
route_9's databases.

``make check-lef-1.1`` failed at first, as listed in ``signoff/pending`` then: each 1.1 LEF equals release 1.0's of the
same revision in its header, its 371 pins and its obstructions on M1 to M9, and differs in the threshold implant layers
(base: LVTN and LVTP 19 shapes only in 1.0's and 25 only in 1.1's, RVTN and RVTP 15 and 16, SLVTN and SLVTP 1 and 7; ECO:
64 and 63, 17 and 18, 22 and 23). The abstract writer draws each cell's implant as an obstruction, so every added or
swapped cell changes them.

The comparison was then restated to hold what a top reads and what is frozen: header, pins, pin order and the
obstructions on every layer but the implants, which are reported with their counts and do not fail it. Its self-test fails
on a moved pin, a changed pin order, a changed size and a changed obstruction on a routing layer (M1) and on a cut layer
(V2), and passes on a changed implant shape alone with its report. Run on this build's four hand-off folders as written
above (not written again), ``make check-lef-1.1`` passes for both revisions, with the implant counts above, and the row was
removed from ``signoff/pending``. No stage's key changed.

``make handoff-ports-1.1`` (551 s) passed. Each 1.1 view against its own netlist and SPEF gives release 1.0's bounds (at
the slow corner the view is optimistic by at most 49.0 ps in setup, 48.7 in hold, 41.5 in late and 93.9 in early output
arrival), and the written SDC read back gives +6.1 / +0.6 ps (base, functional mode) and +10.3 / +0.6 ps (ECO). Each 1.1
view against release 1.0's view of the same revision, port by port, at the slow corner::

  base: setup 1.1 reads worse than 1.0 by at most 4.3 ps (s_axi_wstrb[1]); hold 5.2 ps (key_data[61]);
        late 4.1 ps (res_tag[4]); early 14.7 ps (res_tag[7])
  eco:  setup 4.3 ps (s_axi_wstrb[1]); hold 15.1 ps (rst_n); late 4.1 ps (res_tag[4]); early 14.7 ps (res_tag[7])

doc/integration.rst gives both corners and what they mean for a top.

Open
----

- Hold is +0.57 ps in both 1.1 revisions, with no margin.
- The held route cannot reach new cells' pins under held wires; the whole block's route is the method that finished, in
  this run as in clear_1.
