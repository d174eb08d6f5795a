source constraints/clocks_shift.sdc

# scan shift on, every clock gate passes its clock
set_case_analysis 1 [get_ports scan_en]

source constraints/interface.sdc

# scan enable
set_input_delay {*}$clk_ports -max [expr {0.50 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_ports -min 0 [get_ports scan_en]
