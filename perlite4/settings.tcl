
# four-lane outline
# sized from the four-lane netlist after scan (9,818.1 um2 of cells, 23,078.2 um2 of macros) at
# 52%, as a 1.3:1 box with its north-east quarter notched out, fixed at RTL freeze
set core_width 331.128
set core_height 254.340
set notch_width 165.564
set notch_height 127.440

# repair keeps 80 ps of setup margin from placement to global route, because the three-lane base
# lost 81 ps between detailed placement and sign-off, and the repair at zero margin left far-spread
# nets buffered in series (run placed_4b). The repair on the extracted wires keeps none.
set timing_setup_margin 80

# hold margins
# Before routing the margin covers the estimate's error (hold fell by 12 ps from the global route's
# estimate to the extracted wires in route_4a) and the 3 ps that the base keeps at sign-off, because
# the ECO's threshold swaps move hold and its round has no hold repair.
set timing_hold_margin 18
set routed_hold_margin 4
