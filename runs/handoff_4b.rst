handoff_4b: hand-off folders of the four-lane part
==================================================

``make perlite4-handoff perlite4-eco-handoff THREADS=8`` wrote ``build/flow4/handoff/`` from run route_4b's final database
and ``build/flow4/handoff_eco/`` from run eco_4b's, each Liberty view and each mode's SDC in an openroad session of its
own, with every file named ``perlite4.*``. Then ``make perlite4-check-names perlite4-check-lef`` and ``make
perlite4-handoff-ports perlite4-eco-handoff-ports REPORT_THREADS=4`` ran on both folders.

* Every view is present and non-empty in both folders (GDS, LEF, Liberty at both corners, netlist, SPEF for each corner,
  SDC for each mode, DEF).
* ``check_names: 20 views in 2 folders name perlite4 alone``: netlist top module, DEF and SPEF design, GDS top cell, LEF
  macro, Liberty cell and library, and the SDC's current design.
* ``check_lef``: the notch (167.724, 129.060) to (333.288, 256.500) is free on every layer and the L is obstructed on M1 to
  M7, in both LEF files.
* ``lef_compare``: the ECO's LEF equals the base's in header, all 371 pins, pin order and the obstructions on M1 to M9 and
  every other layer but the implants; on the implants 4 and 9 LVTN shapes, 1 and 1 RVTN and 0 and 5 SLVTN shapes (the same on
  the P layers) are in only one file, from the ECO's five swaps.
* Each mode's written SDC read back on the netlist and SPEF gives the base +19.2 ps of setup and +4.9 ps of hold in the
  functional mode (as sign-off), and the ECO +14.2 ps and +4.9 ps; shift gives +2,099.0 ps and +5.0 ps in the base.

Port timing of the Liberty views with the top's 5% derate against the netlist and SPEF with the block's derates (the
figure release 1.0 reports), the view's optimism at most:

=========================== ============================ ==========
Check at the block's ports  Slow (ps)                    Fast (ps)
=========================== ============================ ==========
input setup                 43.0 (``scan_en``)           31.1
input hold                  46.5 (``key_data[95]``)      26.2
output, late arrival        5.1                          0.3
output, early arrival       45.6 (``s_axi_wready``)      27.5
=========================== ============================ ==========

The ECO's views give the same figures. The clock tree paths in the base's views (rising edge, without derates) are 203.9 to
486.7 ps at ``clk`` and 426.1 to 458.8 ps at ``s_axi_aclk`` at the slow corner, and 147.2 to 319.2 ps and 247.1 to 270.8 ps
at the fast corner. Figures through the SRAMs rest on their typical-only views and are estimates.
