# The capture and coefficient neighbours see clk at the insertion limit,
# while budgets in the SDC count from this block's mean arrival, 1.2 ns
# earlier (port-neighbours on top-eco-1). The repair meets both: a virtual
# clock at the limit launches the inputs, and one at the fast corner's
# equivalent plus a margin captures the outputs for hold. OpenSTA has one
# latency for both corners, so the output clock is set for the fast corner,
# whose hold fix is about twice as long at the slow one.
set neighbour_latency 5.1
set neighbour_margin 0.1
proc neighbour_clocks {} {
  global neighbour_latency neighbour_margin neighbour_output_slow neighbour_output_fast
  set mean_slow [mean_clock_arrival clk slow]
  set mean_fast [mean_clock_arrival clk fast]
  set period [get_property [get_clocks clk] period]
  set input_latency [expr {$neighbour_latency + $neighbour_margin}]
  set output_latency [expr {$neighbour_latency * $mean_fast / $mean_slow + $neighbour_margin}]
  set neighbour_output_slow $input_latency
  set neighbour_output_fast $output_latency
  create_clock -name neighbour_in -period $period
  create_clock -name neighbour_out -period $period
  set_clock_latency $input_latency [get_clocks neighbour_in]
  set_clock_latency $output_latency [get_clocks neighbour_out]
  set_clock_uncertainty -setup 0.26 [get_clocks {neighbour_in neighbour_out}]
  set_clock_uncertainty -hold 0.05 [get_clocks {neighbour_in neighbour_out}]
  set_input_delay -clock neighbour_in -max 3.5 -add_delay [get_ports {cap_valid cap_obs[*] cap_pd[*] coef_ready}]
  set_output_delay -clock neighbour_out -min 0.0 -add_delay [get_ports {cap_ready coef_valid coef_index[*] coef_data[*]}]
  puts [format "neighbour clocks: inputs from %.3f ns, outputs held to %.3f ns (mean arrival %.3f slow, %.3f fast)" \
    $input_latency $output_latency $mean_slow $mean_fast]
}
