current_design perlite4
create_clock -name clk -period 1040.000 [get_ports {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 468.000 -clock [get_clocks {clk}] -max [get_ports {key_valid}]
