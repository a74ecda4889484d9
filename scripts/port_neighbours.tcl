# cap_ and coef_ timed against neighbours whose registers see the clock at
# the insertion limit, one corner a session
set level top
set ::env(LEVEL) $level
set corner $::env(CORNER)
set stage $::env(STAGE)
set limit 5.1
if {[info exists ::env(NEIGHBOUR_LIMIT)]} {
  set limit $::env(NEIGHBOUR_LIMIT)
}

source scripts/open_corner.tcl

# functional clocks, propagated through the built tree
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name cfg_clk -period 17.39 -waveform {0 8.695} [get_ports cfg_clk]
set_propagated_clock [get_clocks {clk cfg_clk}]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_disable_timing -from A1 -to X [get_cells u_cfg_clock_mux/u_mux]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# a load set after the parasitics is timed only once they are read again
if {[file exists $spef]} {
  read_spef $spef
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set own_mean [mean_clock_arrival clk]
if {$own_mean <= 0.0} {
  puts "Error: no propagated clock tree in $stage"
  exit 1
}

# The neighbours are balanced to the limit at the slow corner. At the fast
# corner their tree is taken to scale as this block's own tree does.
if {$corner eq "slow"} {
  set latency $limit
  set file [open $report_dir/port_neighbours_slow_mean.txt w]
  puts $file $own_mean
  close $file
} else {
  set file [open $report_dir/port_neighbours_slow_mean.txt]
  set slow_mean [string trim [read $file]]
  close $file
  set latency [expr {$limit * $own_mean / $slow_mean}]
}

create_clock -name neighbour -period 8.695
set_clock_latency $latency [get_clocks neighbour]
set_clock_uncertainty -setup 0.26 [get_clocks {clk neighbour}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk neighbour}]

set inputs [get_ports {cap_valid cap_obs[*] cap_pd[*] coef_ready}]
set outputs [get_ports {cap_ready coef_valid coef_index[*] coef_data[*]}]
set_input_delay -clock neighbour -max 3.5 $inputs
set_input_delay -clock neighbour -min 0.0 $inputs
set_output_delay -clock neighbour -max 3.5 $outputs
set_output_delay -clock neighbour -min 0.0 $outputs

set report [open $report_dir/port_neighbours_$corner.txt w]
puts $report "stage $stage corner $corner own mean clk arrival [format %.3f $own_mean] ns neighbour latency [format %.3f $latency] ns"
set failed 0
foreach {kind ports} [list input $inputs output $outputs] {
  foreach delay {max min} {
    if {$kind eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} {
      puts "Error: no $delay path $kind"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $report [format "%-6s %-5s worst slack %7.3f ns  %s -> %s" $kind $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0.0} {
      incr failed
    }
  }
}
puts $report "result [expr {$failed ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $report_dir/port_neighbours_$corner.txt]
if {$failed} {
  exit 1
}
