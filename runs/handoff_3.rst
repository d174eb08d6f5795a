handoff_3: hand-off views of route_8 and eco_4, the LEF over the L and the port timing of the Liberty views
===========================================================================================================

The run used the build folder of run route_8 after its sign-off, in the clone at commit dea258f, at 4 threads, beside the
release runs of the same build::

  make handoff eco-handoff handoff-ports eco-handoff-ports THREADS=4

Each revision took four openroad sessions (slow and fast Liberty, functional and shift SDC) of 46 to 71 s, each Liberty view
in a session with only its own corner loaded, the copies of the stage's own views and the LEF check. Figures that involve
the SRAMs rest on their typical-only views and are estimates. The method is that of run handoff_1 (``flow/handoff.tcl``,
``flow/handoff_lef.py``, ``scripts/check_lef.tcl``, ``scripts/port_timing.tcl``, ``scripts/port_compare.py``,
``scripts/sdc_timing.tcl``), unchanged since.

Views
-----

Both folders hold every view, none empty (bytes):

====================== ============== ==============
File                   ``handoff/``   ``handoff_eco/``
====================== ============== ==============
``perlite.gds``        137,651,874    137,706,624
``perlite.lef``        465,552        474,367
``perlite_slow.lib``   263,741        263,740
``perlite_fast.lib``   263,337        263,336
``perlite.v``          37,123,270     37,123,324
``perlite_slow.spef``  123,436,181    123,436,353
``perlite_fast.spef``  123,436,181    123,436,353
``perlite_func.sdc``   172,324        172,324
``perlite_shift.sdc``  164,276        164,276
``perlite.def``        135,087,648    135,087,702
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
derate in the top around the view. The ECO's figures equal the base's to the 0.1 ps.

================================ ======== ======== ======== ========
Corner, condition                Setup    Hold     Late     Early
================================ ======== ======== ======== ========
slow, plain                      6.2      13.2     6.7      58.6
slow, netlist derated            50.0     48.8     41.7     93.9
slow, both derated               47.6     46.7     7.0      55.7
fast, plain                      3.2      4.1      0.2      32.3
fast, netlist derated            28.5     25.6     21.0     51.5
fast, both derated               27.4     24.6     0.2      30.6
================================ ======== ======== ======== ========

The largest figures are at ``scan_en`` (setup), the key inputs and ``scan_in[6]`` (hold), ``res_prio``, ``res_tag`` and
``scan_out[6]`` (late) and ``s_axi_wready`` (early arrival): a view has one clock-to-output arc per output, from the latest
path, so its early arrival equals its late one. Run handoff_2 gave 52.6, 46.8, 7.1 and 55.9 ps at the slow corner with both
derated on route_6.

The written SDC read back on the netlist and SPEF::

  base: sdc_timing: mode func, setup 3.6 ps, hold 5.1 ps
  base: sdc_timing: mode shift, setup 2059.1 ps, hold 5.1 ps
  eco:  sdc_timing: mode func, setup 10.1 ps, hold 5.1 ps
  eco:  sdc_timing: mode shift, setup 2059.1 ps, hold 5.1 ps

Sign-off gave setup +3.6 ps (base) and +10.1 ps (ECO) and hold +5.1 ps, the same figures.

Revisions
---------

Apart from the library name, the base's and the ECO's Liberty views differ in one value each: the setup constraint of
``rst_n``'s falling edge, 154.86 against 139.66 ps in the slow view and 45.19 against 38.88 ps in the fast one, since the
ECO's swaps sped up ``rst_n``'s paths. The shift SDC files differ only in the date line; the functional SDC files in the
date line and the clocks' periods and the budgets that follow from them.
