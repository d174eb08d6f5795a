include = ["signoff/perlite.limits.toml", "signoff/perlite.common.toml"]
design = "eco/design_1_2.json"

[files]
synth = "build/rev1_2/flow/1_synth.v"
odb = "build/flow12/7_eco.odb"
gds = "build/flow12/7_eco.gds"

# modes
# only the functional clocks move to 1,000 ps; shift runs at the tester's rate as before
[[mode]]
name = "func"
sdc = ["eco/perlite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/perlite_shift.sdc"]

# the sustained workload at the ECO's clock
[power]
workload = "test=workload +period_ns=1.0"

# the routed base
[frozen]
start = "build/flow12/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the round swaps thresholds in place on the 1.2 base, so cells keep their places and every wire, via and the grid stand"

# the ECO's own targets
[[goal]]
figure = "period_clk_ns"
max = 1.0

# at most 5% of the 1.2 base's 60,628 placed cells changed (the 1.1 base's 60,625 and the three
# gates of the ready mend)
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3031

# at most 1% of the 1.2 base's 8,493.06 um2 of cell area added (the 1.1 base's 8,492.80 um2 and
# three AND2x2 gates of 0.0875 um2)
[[goal]]
figure = "eco_added_area_um2"
value = "cell_area_um2 - 8493.06"
max = 84.93
