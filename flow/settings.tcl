set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set threshold_tags {L SL R}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set site asap7sc7p5t

# floorplan
set utilization 0.52
set aspect_ratio 1.3
set core_margin 1.08

# macros
# channels between facing pin edges hold each lane's compare logic and its hold buffers.
set channel_width 16.2
set macro_halo 1.08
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

# placement
set place_density 0.60
set timing_setup_margin 0
