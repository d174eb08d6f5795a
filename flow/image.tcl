source flow/settings.tcl

read_db $flow_dir/3_3_placed.odb

# cells are drawn only when they span a few pixels, so the picture is taken large and
# shrunk afterwards.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/placed_large.png
