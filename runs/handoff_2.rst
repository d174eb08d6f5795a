handoff_2: hand-off views of route_6 and eco_3, the LEF over the L and the port timing of the Liberty views
===========================================================================================================

The run used the build folder of run route_6 after its sign-off, in the clone at commit 610c668, at 8 threads::

  make handoff eco-handoff THREADS=8
  make handoff-ports eco-handoff-ports THREADS=8

Each revision took four openroad sessions (slow and fast Liberty, functional and shift SDC) of 49 to 77 s, the copies of the
stage's own views and the LEF check. Figures that involve the SRAMs rest on their typical-only views and are estimates. The
method is that of run handoff_1 (``flow/handoff.tcl``, ``flow/handoff_lef.py``, ``scripts/check_lef.tcl``,
``scripts/port_timing.tcl``, ``scripts/port_compare.py``, ``scripts/sdc_timing.tcl``), unchanged since.

Views
-----

Both folders hold every view, none empty (bytes):

====================== ============== ==============
File                   ``handoff/``   ``handoff_eco/``
====================== ============== ==============
``perlite.gds``        138,001,002    138,078,250
``perlite.lef``        493,265        505,724
``perlite_slow.lib``   263,744        263,743
``perlite_fast.lib``   263,339        263,338
``perlite.v``          37,140,610     37,140,687
``perlite_slow.spef``  124,113,559    124,113,831
``perlite_fast.spef``  124,113,559    124,113,831
``perlite_func.sdc``   174,276        174,276
``perlite_shift.sdc``  167,692        167,692
``perlite.def``        135,481,643    135,481,720
====================== ============== ==============

The two SPEF files of a revision are one extraction, because the kit's rules hold one RC corner.

LEF
---

The LEF check passed on both revisions::

  check_lef: notch 147.258 113.400 292.356 225.180, perlite 0.000 0.000 292.356 225.180
  check_lef: the notch is free on every layer and the L is obstructed on M1-M7

Liberty views against the netlist and SPEF
------------------------------------------

How far each view flatters the small top at its ports, the largest over the ports (ps). "Plain" times both without derates;
"netlist derated" times the netlist with the block's derates and the view as it stands; "both derated" sets the same 5%
derate in the top around the view. The ECO's figures equal the base's at the slow corner and at the fast corner to the
0.1 ps.

================================ ======== ======== ======== ========
Corner, condition                Setup    Hold     Late     Early
================================ ======== ======== ======== ========
slow, plain                      10.3     12.4     6.7      58.9
slow, netlist derated            55.5     48.9     41.7     94.3
slow, both derated               52.6     46.8     7.1      55.9
fast, plain                      4.0      3.8      0.2      32.5
fast, netlist derated            30.2     25.8     21.1     51.8
fast, both derated               28.9     24.8     0.2      30.8
================================ ======== ======== ======== ========

The largest figures are at ``scan_en`` (setup), ``scan_in[6]`` (hold, and the late arrival of ``scan_out[6]`` when the
netlist is derated) and ``s_axi_wready`` (early arrival): a view has one clock-to-output arc per output, from the latest
path, so its early arrival equals its late one. Run handoff_1 gave 50.2, 49.4, 0.9 and 61.3 ps at the slow corner with both
derated on route_4; the integration notes give this run's figures.

The written SDC read back on the netlist and SPEF::

  base: sdc_timing: mode func, setup 3.6 ps, hold 5.7 ps
  base: sdc_timing: mode shift, setup 2058.9 ps, hold 5.9 ps
  eco:  sdc_timing: mode func, setup 10.0 ps, hold 5.7 ps
  eco:  sdc_timing: mode shift, setup 2058.9 ps, hold 5.9 ps

Sign-off gave setup +3.6 ps (base) and +10.0 ps (ECO) and hold +5.9 ps. The functional hold read 0.2 ps lower here; the
cause of that difference was not looked into.

Revisions
---------

Apart from the library name, the base's and the ECO's Liberty views differ in one value, a falling clock-tree path of the
slow view (516.24957 against 516.24945 ps). The shift SDC files differ only in the date line; the functional SDC files in
the date line and the clocks' periods.
