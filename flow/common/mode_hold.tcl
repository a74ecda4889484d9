# Hold slack of some ports in another mode's constraints, on an extraction,
# in a session of its own. OpenROAD holds one set of constraints, so the ECO
# asks this script for the modes that it does not time itself.
source flow/common/open.tcl
source flow/common/views.tcl
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_PREFIX)_$corner.spef
}

tee -variable sdc_log [list read_sdc $::env(MODE_SDC)]
if {[regexp {\[WARNING [A-Z]+-[0-9]+\]} $sdc_log]} {
  puts "Error: warnings while reading $::env(MODE_SDC)"
  exit 1
}
set_propagated_clock [all_clocks]

set slacks [open $::env(SLACK_FILE) w]
foreach port [get_ports $::env(MODE_PORTS)] {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slack ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths $side $port -path_delay min -scenes $corner] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  # a constant port, such as an unused response bit, has no path
  if {$slack eq ""} {
    puts $slacks "[get_full_name $port] none"
    continue
  }
  puts $slacks [format "%s %.4f" [get_full_name $port] $slack]
}
close $slacks
