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

# slack by direction and check
set slack [dict create]
foreach {from to} {clk cfg_clk cfg_clk clk} {
  foreach check {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "Error: no $check path from $from to $to"
      exit 1
    }
    set value [get_property [lindex $paths 0] slack]
    if {![string is double -strict $value]} {
      puts "Error: no slack on the $check path from $from to $to"
      exit 1
    }
    dict set slack $from,$check $value
  }
}

# When cfg_clk trails clk, paths into cfg_clk gain setup slack and lose hold
# slack, and paths out of cfg_clk the reverse.
set trail_limit [expr {min([dict get $slack clk,min], [dict get $slack cfg_clk,max])}]
set lead_limit [expr {min([dict get $slack clk,max], [dict get $slack cfg_clk,min])}]

set report [open $report_dir/clock_skew_window_$corner.txt w]
puts $report "stage $stage corner $corner cfg_clk trail [format %.3f $trail] ns"
puts $report [format "clk to cfg_clk: setup %.3f ns, hold %.3f ns" [dict get $slack clk,max] [dict get $slack clk,min]]
puts $report [format "cfg_clk to clk: setup %.3f ns, hold %.3f ns" [dict get $slack cfg_clk,max] [dict get $slack cfg_clk,min]]
puts $report [format "cfg_clk may trail clk by %.3f ns and lead it by %.3f ns more" $trail_limit $lead_limit]
set result [expr {$trail_limit >= 0.0 && $lead_limit >= 0.0 ? "PASS" : "FAIL"}]
puts $report "window: $result"
close $report
puts [exec cat $report_dir/clock_skew_window_$corner.txt]
if {$result eq "FAIL"} {
  exit 1
}
