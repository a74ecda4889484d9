# Worst setup and hold slack of the paths between clk and cfg_clk in each
# direction, one corner a session. A skew between the two clock pins moves
# each of these slacks one for one, so together they bound the skew that the
# pins may have. CFG_CLK_TRAIL delays cfg_clk at its pin by that many ns.
set corner $::env(CORNER)
set stage $::env(STAGE)

source scripts/open_corner.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
# a load set after the parasitics is timed only once they are read again
if {[file exists $spef]} {
  read_spef $spef
}
set_propagated_clock [all_clocks]

set trail 0.0
if {[info exists ::env(CFG_CLK_TRAIL)]} {
  set trail $::env(CFG_CLK_TRAIL)
  set_clock_latency -source $trail [get_clocks cfg_clk]
}

# Slack by direction and check, of paths that start and end at a register
# or macro pin. A path from or to a port is timed against the clock at the
# chip, which the hand-off views keep as port arcs, and rst_n's path to the
# cfg_clk synchronizer is a set_max_delay that no clock skew moves.
proc is_port_pin {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}
set slack [dict create]
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach check {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    set skipped 0
    foreach path $paths {
      if {[is_port_pin [get_property $path startpoint]] || [is_port_pin [get_property $path endpoint]]} {
        incr skipped
        continue
      }
      set worst $path
      break
    }
    if {$worst eq {}} {
      puts "Error: no $check path between registers from $from to $to ($skipped from or to ports)"
      exit 1
    }
    set value [get_property $worst slack]
    if {![string is double -strict $value]} {
      puts "Error: no slack on the $check path from $from to $to"
      exit 1
    }
    dict set slack $from,$check $value
    dict set endpoints $from,$check "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  }
}

# When cfg_clk trails clk, paths into cfg_clk gain setup slack and lose hold
# slack, and paths out of cfg_clk the reverse.
set trail_limit [expr {min([dict get $slack clk,min], [dict get $slack cfg_clk,max])}]
set lead_limit [expr {min([dict get $slack clk,max], [dict get $slack cfg_clk,min])}]

set report [open $report_dir/clock_skew_window_$corner.txt w]
puts $report "stage $stage corner $corner cfg_clk trail [format %.3f $trail] ns"
foreach {from to} {clk cfg_clk cfg_clk clk} {
  puts $report [format "$from to $to: setup %.3f ns, hold %.3f ns" [dict get $slack $from,max] [dict get $slack $from,min]]
  puts $report "  setup: [dict get $endpoints $from,max]"
  puts $report "  hold: [dict get $endpoints $from,min]"
}
puts $report [format "cfg_clk may trail clk by %.3f ns and lead it by %.3f ns more" $trail_limit $lead_limit]
set result [expr {$trail_limit >= 0.0 && $lead_limit >= 0.0 ? "PASS" : "FAIL"}]
puts $report "window: $result"
close $report
puts [exec cat $report_dir/clock_skew_window_$corner.txt]
if {$result eq "FAIL"} {
  exit 1
}
