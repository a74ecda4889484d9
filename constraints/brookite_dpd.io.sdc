# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The capture and coefficient neighbors are balanced to the insertion delay,
# so their budgets count from the mean arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# capture port
set capture_inputs [get_ports {cap_valid cap_obs[*] cap_pd[*]}]
set_input_delay {*}$outside -max 3.5 $capture_inputs
set_input_delay {*}$outside -min 0.0 $capture_inputs
set_output_delay {*}$outside -max 3.5 [get_ports cap_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cap_ready]

# coefficient port
set_input_delay {*}$outside -max 3.5 [get_ports coef_ready]
set_input_delay {*}$outside -min 0.0 [get_ports coef_ready]
set coefficient_outputs [get_ports {coef_valid coef_index[*] coef_data[*]}]
set_output_delay {*}$outside -max 3.5 $coefficient_outputs
set_output_delay {*}$outside -min 0.0 $coefficient_outputs

# AXI4-Lite, against the clock pin in functional mode because the master is
# not balanced. In shift mode the port is idle and the register file runs
# on clk, so its budget counts from the mean arrival like the other ports.
if {$axi_clock eq "cfg_clk"} {
  set axi_timing [list -clock $axi_clock]
} else {
  set axi_timing $outside
}
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_timing -max 9.5 $axi_inputs
set_input_delay {*}$axi_timing -min 0.0 $axi_inputs
set_output_delay {*}$axi_timing -max 9.5 $axi_outputs
set_output_delay {*}$axi_timing -min 0.0 $axi_outputs

# rst_n is asserted asynchronously and released through a synchronizer in
# each domain, so it has no clocked budget. Its delay is bounded to one clk
# period of the mode instead (8.695 ns in functional mode, the 40 ns shift
# period in test mode, where the synchronizers are bypassed and the tester
# drives rst_n at the shift rate), and a hold check has no meaning for it.
# The input delay only gives the port a launch point for the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
