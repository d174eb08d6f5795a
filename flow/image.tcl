source flow/settings.tcl

set image_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "3_3_placed"}]
read_db $flow_dir/$image_db.odb

# cells are drawn only when they span a few pixels, so the picture is taken large and
# shrunk afterwards. fill cells are left out so that the logic stays visible.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $flow_dir/${image_db}_large.png
