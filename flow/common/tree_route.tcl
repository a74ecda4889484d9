# The clock tree balanced again on a global route of the whole design.
# Placement estimates take each wire as the shortest path between its pins,
# but a tree wire that meets a hardened block or an SRAM runs around it, and
# such a branch reached its pins up to 0.5 ns after its estimate (clean-4:
# 4.77 ns at the tree stage, 5.28 ns on a global route, 5.26 ns routed).
# Here the late leaves and the SRAM clock buffers are fed again, as in the
# tree stage, with arrivals read from the guides after every round.
set route_source 4_cts
source flow/common/route_setup.tcl
source flow/common/clock_feed.tcl

tee -variable route_log [list global_route -congestion_iterations 100 -allow_congestion -verbose]
puts "global route overflow [route_overflow $route_log]"
set arrival_parasitics global_routing
estimate_parasitics -global_routing
global_route -start_incremental

# the latest clock pin at the slow corner, late, as the insertion limit
# reads it: registers and hardened blocks with their own latency, and every
# SRAM clock pin
proc report_tree {label} {
  tee -quiet -variable latency {report_clock_latency -clocks clk -scenes slow -include_internal_latency}
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $latency -> earliest latest]} {
    puts "Error: no network latency for clk in the report"
    exit 1
  }
  set latest_sram 0.0
  foreach pin [get_pins -quiet -hierarchical */*_CLK] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[string match *BIST* [get_name $pin]]} continue
    set latest_sram [expr {max($latest_sram, [get_property $pin arrival_max_rise])}]
  }
  puts "$label: register mean [format %.3f [mean_clock_arrival clk slow]] ns, registers and blocks $earliest to $latest ns,\
    latest SRAM clock pin [format %.3f $latest_sram] ns, worst setup [format %.3f [sta::worst_slack -max -scene slow]] ns"
}

# The register tree's root net: below the clk port through buffers, the
# first net that feeds a first-level tree buffer.
proc tree_root {} {
  global block
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_0_* [$inst getName]]} {
        return $net
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  puts "Error: no register tree below the clk port"
  exit 1
}

set sram_root [tree_root]
puts "register tree root net [$sram_root getName]"
set register_mean [mean_clock_arrival clk slow]
report_tree "guides before"

# SRAM clock buffers away from their target by more than the tolerance
set sram_buffers {}
set target [expr {$register_mean - $sram_clock_lead}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_clock_buffer || ![string match *_clock [$inst getName]]} continue
  set arrival [sram_pin_arrival $inst]
  if {$arrival ne {} && abs($arrival - $target) > $sram_tolerance} {
    lappend sram_buffers $inst
  }
}
puts "[llength $sram_buffers] SRAM clock buffers over [format %.2f $sram_tolerance] ns from [format %.3f $target] ns"
if {[llength $sram_buffers]} {
  feed_from_tree sram $sram_buffers $target $sram_buffer_delay \
    $sram_reach $sram_wire_delay $sram_tolerance $sram_rounds 0
}

# late leaves, as in the tree stage, against the limit for guides
set tree_nets_left {}
set late_leaves {}
foreach inst [register_drivers $sram_root] {
  set latest [sram_pin_arrival $inst]
  if {$latest ne {} && $latest > $route_late_leaf_limit} {
    lappend late_leaves $inst
  }
}
puts "[llength $late_leaves] tree buffers with a load after $route_late_leaf_limit ns"
if {[llength $late_leaves]} {
  feed_from_tree leaf $late_leaves $register_mean $sram_buffer_delay \
    $sram_reach $sram_wire_delay [expr {$route_late_leaf_limit - $register_mean}] $sram_rounds 0
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_tree "guides after"

# Removing an instance with a global route in memory crashes the router, so
# the tree buffers left without loads are taken out by the next stage before
# it routes.
set stage tree
source flow/common/report_stage.tcl
write_db $build_dir/4_tree.odb
