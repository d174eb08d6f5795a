source flow/settings.tcl

read_db $flow_dir/2_4_pins.odb

# rows around the macros
# rows shorter than min_row_width between macros are removed, since such slivers would hold
# cells with no room for a tap.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# taps and end caps
# the kit's tap cell serves as the end cap too, so every row segment starts and ends on a tap.
set tap_master TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $flow_dir/2_5_taps.odb
