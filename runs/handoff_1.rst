handoff_1: hand-off views of both revisions, the LEF over the L and the port timing of the Liberty views
=========================================================================================================

The run used copies of route_4's final database (``6_final.odb``, the base) and eco_1's (``7_eco.odb``, the ECO) with their
DEF, netlist, SPEF and GDS, in a build folder of its own. Their stage keys matched the checkout, so ``make handoff`` and
``make eco-handoff`` at 4 threads ran only the hand-off: four openroad sessions per revision (slow and fast Liberty, func and
shift SDC) of 45 to 67 s each, the copies and the LEF check. A second call of both targets rebuilt nothing. ``make
handoff-ports`` and ``make eco-handoff-ports`` then timed the port checks in OpenSTA. Figures that involve the SRAMs rest on
their typical-only views and are estimates.

LEF
---

``write_abstract_lef`` drew the notch as taken. It wrote one rectangle over the whole notch on M1, M7, M9, Pad and on the
implant and well layers, its merged shapes on M2 to M6 and M8 reached into it, and most of the L stayed open on M5 to M7. LEF
gives a macro a rectangular size only, and the kit's technology LEF leaves the ``OVERLAP`` layer commented out::

  #LAYER OVERLAP
  #  TYPE OVERLAP ;
  #END OVERLAP

The fix is ``flow/handoff_lef.py``, which the slow session runs on the abstract. It reads the outline from the DEF's
``DIEAREA``, obstructs M1 to M7 over the whole L, cuts the shapes of every other layer to the L, and stops if a pin lies in
the notch. ``scripts/check_lef.tcl`` reads the result back into OpenROAD with the kit's technology and cell LEFs. On the LEF
that route_4's hand-off had written it failed with exit code 1::

  FAIL M3: 35 shapes in the notch
  FAIL a BUFx2_ASAP7_75t_R at 219.807 169.290 220.077 169.560 overlaps the block on M1 at 147.258 113.400 292.356 225.180
  FAIL M7: 42048 of 49460 points of the L have no obstruction
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  FAIL global route between cells in the notch: GRT-0116
  Error: check_lef.tcl, 258 check_lef: 37 failures in .../route4/flow/handoff/perlite.lef

On the new LEF of each revision it passed::

  [INFO DRT-0199]   Number of violations = 0.
  probe_0: routed in the notch
  check_lef: the notch is free on every layer and the L is obstructed on M1-M7

=============================================== ====================== ======================
Check                                           Before (route_4 LEF)   After (both LEFs)
=============================================== ====================== ======================
layers with a shape in the notch                20                     0
layers where a ``BUFx2`` in the notch overlaps  M1 to M9               none
points of the L open on M1, M5, M7              2,730, 30,048, 42,048  0, 0, 0 (of 49,460)
route between cells at the notch's corners      global route fails     routed, 0 violations
=============================================== ====================== ======================

OpenROAD's ``check_placement`` still goes by the macro's size. A ``BUFx2`` placed by hand in the notch next to ``perlite``
gave ``[WARNING DPL-0005] Overlap check failed`` with either LEF. That try is not part of the check, and the integration notes
tell the top to fix and waive such placements.

Liberty views
-------------

``write_timing_model`` leaves the derates out. A slow view written after ``unset_timing_derate`` was equal to the one written
with the block's 5% and 10% derates, value for value. Its arcs start at the clock pins and include the block's propagated
clock tree. Each output has one clock-to-output arc, from the latest path, so its early arrival equals its late one. Setup and
hold are scalars at an ideal input transition, and every pin carries the capacitance of its net inside the block, which a timer
adds to the load at an output. ``scan_en`` is now left free when the views are written, so they hold the shift paths too.
The view that eco_1 had written with ``scan_en`` held at 0 had no arc at ``scan_en``.

``scripts/port_timing.tcl`` builds a small top, ``perlite_top`` around the view, with a ``BUFx2`` on every input, 4 fF on every
output (10 fF on the AXI4-Lite port) and the block's port delays counted from the clock edges at the top's ports. The first try
put the netlist with its SPEF in the same wrapper, and OpenSTA read no parasitics for the nets behind the input ports: ``clk``
saw 0.5 fF instead of 5.2 fF and the view read up to 108 ps off at the slow corner. The netlist is now linked as the top itself,
under the same constraints.

``scripts/port_compare.py`` gives, for each check, how far the view flatters the top (more slack at an input, an earlier late
or a later early arrival at an output). The netlist is timed with the block's derates as in sign-off, and without them to see
the view's own error. The view is timed as it stands and with the same derates set in the top.

=============================== ========= ========= ========= =========
Corner, condition               Setup     Hold      Late      Early
                                (ps)      (ps)      (ps)      (ps)
=============================== ========= ========= ========= =========
slow, both without derates      1.6       8.4       0.8       64.6
slow, netlist derated           52.4      50.4      46.3      107.4
slow, both derated              50.2      49.4      0.9       61.3
fast, both without derates      2.7       1.9       0.0       34.5
fast, netlist derated           32.4      26.4      24.1      58.0
fast, both derated              31.4      25.9      0.0       32.8
=============================== ========= ========= ========= =========

The largest setup figure is at ``scan_en``, the largest hold figure at ``key_tag``, and every largest early figure at
``s_axi_wready``. Without derates the view is up to 18.7 ps late at the AXI4-Lite outputs (slow), where the timer adds the
pin's own capacitance to the 10 fF load (16.1 fF in all at ``s_axi_rresp[0]``).

Under equal conditions the view flatters the top by at most 8.4 ps, except at the early arrival of outputs. The top's own 5% derate
brings the late arrivals in line, but not the setup and hold checks at the inputs, which a derate does not scale. The ECO gave
the same figures at every port and corner, apart from setup slack, which moves with the period. Its Liberty views differ from
the base's in the library name and, in the slow view, in one clock-tree value (665.02466 against 665.02478 ps).

Each mode's written SDC, read back in OpenSTA on the netlist and SPEF at both corners, gave the sign-off slack of route_4 (first two
lines) and eco_1 again::

  sdc_timing: mode func, setup 18.1 ps, hold 5.8 ps
  sdc_timing: mode shift, setup 2058.3 ps, hold 5.8 ps
  sdc_timing: mode func, setup 11.2 ps, hold 5.8 ps
  sdc_timing: mode shift, setup 2058.3 ps, hold 5.8 ps

A copy of the build folder whose ``6_final.v`` was empty made ``make handoff`` fail after its four sessions, and make
deleted the views it had written::

  handoff: .../handoff/perlite.v is missing or empty
  make: *** [Makefile:188: .../handoff/perlite.gds] Error 1

``port_compare.py`` was seen to fail on eco_1's old view, which has no path at ``scan_en``::

  FAIL scan_en hold: -573.4 ps in the netlist against no path in the view
  FAIL scan_en setup: 544.1 ps in the netlist against no path in the view

Not checked
-----------

The GDS, DEF and netlist are copies of the stages' own views and were not compared again. No top-level placement or routing
was run beyond the probe route of the LEF check, and the top's clock tree was not built, so the hold figures above are at an
ideal clock to the block's pins. The SPEF files of the two corners are one extraction.
