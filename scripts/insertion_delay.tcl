# Clock insertion delay from the clk pin to every flop and SRAM clock pin,
# the tiles' own flops included through their views, one corner a session
set corner $::env(CORNER)
set stage $::env(STAGE)
set limit 5.1
if {[info exists ::env(INSERTION_LIMIT)]} {
  set limit $::env(INSERTION_LIMIT)
}

source scripts/open_corner.tcl

# The level's functional constraints as written, after the tree: derates,
# case analysis and the outside driver of the clock port, whose slew into a
# long port wire counts in the insertion delay.
set ::clock_tree_built 1
read_sdc $sdc_file
# a load set after the parasitics is timed only once they are read again
if {[file exists $spef]} {
  read_spef $spef
}
set_propagated_clock [all_clocks]

# the latency of a hardened block's clock pin counts with its own tree
tee -variable latency {report_clock_latency -clocks clk -include_internal_latency}
if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $latency -> earliest latest]} {
  puts "Error: no network latency for clk in the report"
  exit 1
}

# SRAM clock pins one by one, since the limit names them
set report [open $report_dir/insertion_delay_$corner.txt w]
puts $report "stage $stage corner $corner"
puts $report "registers and block sinks: earliest $earliest ns, latest $latest ns, spread [format %.3f [expr {$latest - $earliest}]] ns"
set latest_sram 0.0
# The BIST clock pins are tied off and carry no clock.
foreach pin [get_pins -quiet -hierarchical */*_CLK] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[string match *BIST* [get_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    puts "Error: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  puts $report [format "%-32s %.3f ns" [get_full_name $pin] $arrival]
  set latest_sram [expr {max($latest_sram, $arrival)}]
}
set worst [expr {max($latest, $latest_sram)}]
set result [expr {$corner ne "slow" || $worst <= $limit ? "PASS" : "FAIL"}]
puts $report "latest [format %.3f $worst] ns against $limit ns: $result"
close $report
puts [exec cat $report_dir/insertion_delay_$corner.txt]
if {$result eq "FAIL"} {
  exit 1
}
