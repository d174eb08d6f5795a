include = ["signoff/perlite.limits.toml", "signoff/perlite.common.toml"]
design = "eco/design_1_1.json"

[files]
synth = "build/rev1_1/flow/1_synth.v"
odb = "build/flow11/7_eco.odb"
gds = "build/flow11/7_eco.gds"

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
start = "build/flow11/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the round swaps thresholds in place on the 1.1 base, so cells keep their places and every wire, via and the grid stand"

# the ECO's own targets
[[goal]]
figure = "period_clk_ns"
max = 1.0

# at most 5% of the 1.1 base's 60,625 placed cells changed (release 1.0's 60,291 and the 334 cells of the
# counter clear; the repair after its route swaps thresholds only)
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3031

# at most 1% of the 1.1 base's 8,492.80 um2 of cell area added (release 1.0's 8,461.95 um2 and the
# counter clear's 30.85 um2)
[[goal]]
figure = "eco_added_area_um2"
value = "cell_area_um2 - 8492.80"
max = 84.92
