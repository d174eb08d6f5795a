preview_1: sign-off's logic and layout checks on the global route
=================================================================

Before detailed routing had finished, sign-off's checks that need no routing were run on the globally routed database of
cts_3, from a scratch copy of ``signoff/perlite.toml`` whose ``files.odb`` pointed at ``5_1_global_route.odb`` (``--only
size,structure,crossings,placement,macros,grid``). size, placement, macros and grid passed. structure and crossings could not
run, because the netlist that sign-off writes from the database holds a cell and a net of one name::

  ERROR structure    0 of 1 items passed, 9 s
        error run: yosys exited with 1: .../layout/final.v:230080: ERROR: Cannot add cell `\aclk_delay_0'
        because a signal with the same name was already created

``flow/cts.tcl`` named every net that it created after the buffer driving it. Its nets now take a ``_net`` suffix. The routed
databases of cts_3 and route_1 were built before this change, so the clock tree must be built again before the whole sign-off
run.

================== ===================== ==============================================
Figure             Value                 Note
================== ===================== ==============================================
synth_cells        57,817                size passed (at most 1.5 times the plan)
registers          8,728
placed_cells       65,385                after the tree, its repair and global route
cell_area_um2      8,801.9
macro_area_um2     17,308.6
core_area_um2      64,719.5              the core's bounding box, notch included
utilisation_pct    40.6                  over the bounding box; 54.1% over the L
================== ===================== ==============================================

sign-off counts the core area as the bounding box of the L, so its utilisation figure is lower than the floorplan check's, which
divides by the area of the L.
