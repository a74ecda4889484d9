# Antenna repair puts each diode beside its gate and then legalizes the
# design. A diode belongs to no fence, so beside a gate inside an
# exclusive fence it finds no legal row within reach and the repair stops
# (DPL-0036, run top-groute-2). The fences are therefore lifted while the
# repair runs and made again afterwards with their members, and each diode
# joins the fence that it stands in.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  lappend fences [list [$region getName] [$region getRegionType] $boxes [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin 30

set adopted 0
foreach fence [lreverse $fences] {
  lassign $fence name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match ANTENNA_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
}
puts "[llength $fences] fences made again, $adopted diodes joined them"

# With the fences lifted, the repair's legalizer also moves cells across
# fence edges (nine in run top-groute-2). Those cells go back to their fences
# and their nets are routed again.
global_route -start_incremental
source flow/common/fence_members.tcl
detailed_placement
tee -variable route_log [list global_route -end_incremental -allow_congestion \
  -congestion_report_file $report_dir/congestion_antenna.rpt -verbose]
if {[llength [info procs route_overflow]] && [route_overflow $route_log] > 0} {
  puts "Error: global route overflow [route_overflow $route_log] after antenna repair"
  exit 1
}
