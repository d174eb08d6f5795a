source eco/clocks_func.sdc

# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/interface.sdc

# scan enable
set_input_delay {*}$clk_ports -max [expr {0.50 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_ports -min 0 [get_ports scan_en]
