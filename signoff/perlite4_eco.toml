include = ["signoff/perlite4.limits.toml", "signoff/perlite.common.toml"]
design = "perlite4/design.json"

[files]
synth = "build/flow4/1_synth.v"
odb = "build/flow4/7_eco.odb"
gds = "build/flow4/7_eco.gds"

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

# the routed four-lane base
[frozen]
start = "build/flow4/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "The round swaps thresholds in place on the routed base, so the outline, the pins and their order, the macros and every other cell keep their places, the clock tree keeps its cells and sinks, and every wire, via and strap of the grid stands."

# the ECO's own targets
[[goal]]
figure = "period_clk_ns"
max = 1.0

# The base's counts are those of run release_2_0: placed_cells 81,451 and cell_area_um2 11,088.6003
# from the placement check of its sign-off run.

# at most 5% of the base's 81,451 placed cells changed
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 4072

# at most 1% of the base's 11,088.6003 um2 of cell area added
[[goal]]
figure = "eco_added_area_um2"
value = "cell_area_um2 - 11088.6003"
max = 110.88
