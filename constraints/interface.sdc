# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports s_axi_* -filter "direction == output"]

# derates, with the typical-only sram views derated further
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_period [get_property [get_clocks clk] period]
set aclk_period [get_property [get_clocks aclk] period]
set clk_ports [at_mean_arrival clk]
set aclk_ports [at_mean_arrival aclk]

# key port
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay {*}$clk_ports -max [expr {0.45 * $clk_period}] $key_inputs
set_input_delay {*}$clk_ports -min 0 $key_inputs
set_output_delay {*}$clk_ports -max [expr {0.45 * $clk_period}] [get_ports key_ready]
set_output_delay {*}$clk_ports -min 0 [get_ports key_ready]

# core reset
# rst_n fans out to every core register and also reaches key_ready through one gate, so the
# outside gets 30% and the reset tree keeps about 700 ps.
set_input_delay {*}$clk_ports -max [expr {0.30 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_ports -min 0 [get_ports rst_n]

# result port
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_tag[*] res_hit res_rule[*] res_prio[*]}]
set_input_delay {*}$clk_ports -max [expr {0.40 * $clk_period}] $result_inputs
set_input_delay {*}$clk_ports -min 0 $result_inputs
set_output_delay {*}$clk_ports -max [expr {0.40 * $clk_period}] $result_outputs
set_output_delay {*}$clk_ports -min 0 $result_outputs

# axi4-lite port, including its reset
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$aclk_ports -max [expr {0.50 * $aclk_period}] $axi_inputs
set_input_delay {*}$aclk_ports -min 0 $axi_inputs
set_output_delay {*}$aclk_ports -max [expr {0.50 * $aclk_period}] $axi_outputs
set_output_delay {*}$aclk_ports -min 0 $axi_outputs

# scan port, chains 0 to 6 on clk and chain 7 on aclk
set clk_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_ports -max [expr {0.50 * $clk_period}] $clk_scan
set_input_delay {*}$clk_ports -min 0 $clk_scan
set_input_delay {*}$aclk_ports -max [expr {0.50 * $aclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_ports -min 0 [get_ports {scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_ports -max [expr {0.50 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_ports -min 0 $clk_scan_out
set_output_delay {*}$aclk_ports -max [expr {0.50 * $aclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_ports -min 0 [get_ports {scan_out[7]}]
