set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_tags {L SL R}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set site asap7sc7p5t

# floorplan
# The outline is fixed at RTL freeze. It was sized from the frozen netlist after scan, cells and
# macros at 52% starting utilization, as a 1.3:1 box with its north-east quarter notched out.
set utilization 0.52
set aspect_ratio 1.3
set core_width 290.196
set core_height 223.020
set notch_width 145.098
set notch_height 111.780
set core_margin 1.08

# macros
# channels between facing pin edges hold each lane's compare logic and its hold buffers.
set channel_width 16.2
set min_channel_width 10.8
set macro_halo 1.08
# the stacked rest macros keep six M4 tracks apart, because their lowest pin lies 0.048 um
# above the macro's edge and its wire broke M4 spacing to an abutting macro (run route_2).
set rest_gap 0.288
set pin_keepout 2.16
set min_row_width 10.0

# pins
set pin_layer_side M4
set pin_layer_south M5
set pin_edge_margin 5.0

# power grid
set rail_width 0.018
set strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 21.6

# routing
set signal_layers M1-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# cells left to the tools
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# placement
set place_density 0.60
set timing_setup_margin 0

# routing stages
# signals route on M2 to M7 and reach cell pins on M1. Global routing leaves most of M2 and
# nearly half of M3 to pin access, where route_1's first detailed pass left two thirds of its
# markers, and takes the long wires higher, where M5 to M7 were 2 to 15% used.
set global_route_layers M2-M7
set global_route_adjustments {M2 0.60 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set detail_route_bottom_layer M2
set timing_hold_margin 10
# three nets that routing lengthened missed the slew limit in route_2, so the repair on the
# global route keeps a slew margin (percent of the limit), and the stage after detailed routing
# repairs what is left on the extracted wires.
set route_slew_margin 20
set routed_slew_margin 5
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
