include = ["signoff/perlite.limits.toml", "signoff/perlite.common.toml"]
design = "eco/design_1_1.json"

[vars]
final = "6_final"

[files]
synth = "build/rev1_1/flow/1_synth.v"
odb = "build/flow11/$final.odb"
gds = "build/flow11/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/perlite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perlite_shift.sdc"]

# release 1.0's routed base
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the counter clear adds gates and wires below M8 and moves no start cell (a first run with fill excepted found no fill change to except); M8 and M9 carry the grid alone, and the grid below them is judged by the grid, ir and lvs checks"

# the functional ECO's own targets
# 334 point edits were counted on release 1.0's database before these were set (flow/clear_edit.tcl)
# at most 2% of the base's 60,291 placed cells changed, fill aside
[[goal]]
figure = "clear_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1205

# at most 1% of the base's 8,461.95 um2 of cell area added
[[goal]]
figure = "clear_added_area_um2"
value = "cell_area_um2 - 8461.95"
max = 84.6
