# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 31.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi clock, half rate and edge aligned with clk
create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports s_axi_aclk]
set_clock_uncertainty -setup 62.4 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]
