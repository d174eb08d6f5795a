# both clocks at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 300 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]
