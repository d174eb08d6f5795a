include = ["signoff/perlite.limits.toml", "signoff/perlite.common.toml"]
design = "eco/design_1_2.json"

[vars]
final = "6_final"

[files]
synth = "build/rev1_2/flow/1_synth.v"
odb = "build/flow12/$final.odb"
gds = "build/flow12/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/perlite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perlite_shift.sdc"]

# revision 1.1's routed base
[frozen]
start = "build/flow11/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the ready mend adds three gates and their wires below M8 and moves no start cell; M8 and M9 carry the grid alone, and the grid below them is judged by the grid, ir and lvs checks"

# the functional ECO's own targets
# at most 2% of the 1.1 base's 60,625 placed cells changed, fill aside
[[goal]]
figure = "ready_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1212

# at most 1% of the 1.1 base's 8,492.80 um2 of cell area added
[[goal]]
figure = "ready_added_area_um2"
value = "cell_area_um2 - 8492.80"
max = 84.93
