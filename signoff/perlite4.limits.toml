kind = "block"
kit = "asap7"
# a ceiling at twice the estimate of about 48,000 cells for four lanes, since synthesis settings alone move the count by half
cells = 96000

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.04
uncertainty_ns = [0.008, 0.0312]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.08
uncertainty_ns = [0.008, 0.0624]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets
[[timing.port]]
name = "key_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 10

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full read rate
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.8
fakeram7_64x256 = 2.0

# sustained workload rate
[[goal]]
figure = "bench_cycles_per_key"
max = 2.0

# outline, fixed at the four-lane RTL freeze: a 333.288 x 256.500 um die box with its north-east quarter notched out
[[goal]]
figure = "die_area_um2"
min = 85488
max = 85489
