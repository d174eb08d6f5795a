# drivers and loads, as the block's own constraints set them
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports s_axi_* -filter "direction == output"]

# port delays from the clock edges at the top's ports
set clk_period [get_property [get_clocks clk] period]
set aclk_period [get_property [get_clocks aclk] period]

set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay -clock clk -max [expr {0.45 * $clk_period}] $key_inputs
set_input_delay -clock clk -min 0 $key_inputs
set_output_delay -clock clk -max [expr {0.45 * $clk_period}] [get_ports key_ready]
set_output_delay -clock clk -min 0 [get_ports key_ready]

set_input_delay -clock clk -max [expr {0.30 * $clk_period}] [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

set result_outputs [get_ports {res_valid res_tag[*] res_hit res_rule[*] res_prio[*]}]
set_input_delay -clock clk -max [expr {0.40 * $clk_period}] [get_ports res_ready]
set_input_delay -clock clk -min 0 [get_ports res_ready]
set_output_delay -clock clk -max [expr {0.40 * $clk_period}] $result_outputs
set_output_delay -clock clk -min 0 $result_outputs

set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay -clock aclk -max [expr {0.50 * $aclk_period}] $axi_inputs
set_input_delay -clock aclk -min 0 $axi_inputs
set_output_delay -clock aclk -max [expr {0.50 * $aclk_period}] $axi_outputs
set_output_delay -clock aclk -min 0 $axi_outputs

set clk_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -max [expr {0.50 * $clk_period}] $clk_scan
set_input_delay -clock clk -min 0 $clk_scan
set_input_delay -clock aclk -max [expr {0.50 * $aclk_period}] [get_ports {scan_in[7]}]
set_input_delay -clock aclk -min 0 [get_ports {scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -max [expr {0.50 * $clk_period}] $clk_scan_out
set_output_delay -clock clk -min 0 $clk_scan_out
set_output_delay -clock aclk -max [expr {0.50 * $aclk_period}] [get_ports {scan_out[7]}]
set_output_delay -clock aclk -min 0 [get_ports {scan_out[7]}]
