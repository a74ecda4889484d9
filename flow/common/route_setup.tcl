source flow/common/open.tcl
source flow/common/views.tcl
read_db $build_dir/$route_source.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/common/wire_corners.tcl

# Metal2 carries most pin access and Metal3 the rest, so both keep spare
# tracks for the detailed router.
set_routing_layers -signal [join $routing_layers -]
if {[info exists clock_routing_layers]} {
  set_routing_layers -clock [join $clock_routing_layers -]
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is fatal. The report is read before the stage stops, so the log
# shows where.
proc route_overflow {log} {
  set overflow ""
  foreach line [split $log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    puts "Error: no congestion table in the global route log"
    exit 1
  }
  return $overflow
}

