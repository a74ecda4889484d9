set route_source 4_cts
source flow/common/route_setup.tcl

# A diode stands beside each block input and each gate that a block drives.
# Before the tile's abstract carried its antenna figures, such a net could
# break the rule in the stream while check_antennas passed (tile-antenna-1),
# and the diodes stay as the first protection of the longest nets.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {iterm} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master block_diode_$diodes]
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $diode_blocks} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
if {$diodes} {
  puts "$diodes diodes at block pins"
  global_connect
  source flow/common/fence_members.tcl
  detailed_placement
}

tee -variable route_log [list global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $report_dir/congestion.rpt -verbose]
set overflow [route_overflow $route_log]
puts "global route overflow $overflow"
if {$overflow > 0} {
  puts "Error: global route overflow $overflow, see $report_dir/congestion.rpt"
  exit 1
}

# electrical and timing repair on the global route
estimate_parasitics -global_routing
repair_design -match_cell_footprint
global_route -start_incremental
source flow/common/fence_members.tcl
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# the neighbours' clocks, where a level times its ports against them
if {[info exists neighbour_script]} {
  source $neighbour_script
}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Removing buffers with a global route in memory crashes the router
# (removeNet), so the chained rebuffers that setup repair leaves are removed
# in the next session, which routes again.
write_db $build_dir/5_1_groute.odb
