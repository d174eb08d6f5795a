source constraints/clocks_func.sdc
source constraints/interface.sdc

# scan enable
# the flow leaves scan_en free, so that placement and repair see the shift paths (hold on the
# scan inputs above all) as well as the functional ones. it is static while the clocks run, so
# its fanout tree gets the whole cycle here.
set_input_delay {*}$clk_ports -max 0 [get_ports scan_en]
set_input_delay {*}$clk_ports -min 0 [get_ports scan_en]
