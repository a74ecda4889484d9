# Each bank interface, with the cells of its bank's wrapper, is fenced into
# the channel between its bank and its tile, so that none of its nets crosses
# the tile. The tile's pivot chain and its reset and stall copies join its I
# channel, where their pins are. Fenced before global placement, the twelve small regions made the
# placer diverge (GPL-0307), and after it the legalizer could not move the
# other cells out of the channels (DPL-0036, or hours with a wide search).
# A second global placement from this result, with the channel rows taken
# away, did not converge either (GPL-0305). So the fences are made here, and
# the members are moved into their channels and every other cell out of the
# array.
set block [ord::get_db_block]
proc macro_box {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "Error: $pattern matches [llength $found] macros"
    exit 1
  }
  set box [[lindex $found 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The reset and stall copies of each tile, with the gates between a copy and
# the tile pin, belong beside that pin in the tile's I channel. The global
# placement can leave them far off, and a copy for the east tile of a row
# was once placed at the far end of the west region.
proc pin_cone {iterm} {
  set cone {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getITerms]] > ($depth ? 3 : 200)} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    lappend cone $driver
    if {[[$driver getMaster] isSequential]} break
    set next "NULL"
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[llength [[$input getNet] getITerms]] <= 3} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return $cone
}

set core [$block getCoreArea]
set half_channel [ord::microns_to_dbu [expr {$tile_channel / 2.0}]]
set margin [ord::microns_to_dbu [expr {$bank_gap / 2.0 + 4.0}]]
set moved 0
set channels {}
for {set tile 0} {$tile < 6} {incr tile} {
  lassign [macro_box u_tile_$tile] tile_x0 tile_y0 tile_x1 tile_y1
  lassign [macro_box u_bank_i_$tile/*] - bank_i_y0
  lassign [macro_box u_bank_q_$tile/*] - - - bank_q_y1
  set x0 [expr {max([$core xMin], $tile_x0 - $half_channel)}]
  set x1 [expr {min([$core xMax], $tile_x1 + $half_channel)}]
  set copies [dict create]
  foreach pin {rst_n ctl_stall} {
    foreach inst [pin_cone [[$block findInst u_tile_$tile] findITerm $pin]] {
      dict set copies [$inst getName] 1
    }
  }
  foreach {side y0 y1} [list i $tile_y1 $bank_i_y0 q $bank_q_y1 $tile_y0] {
    set members {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      set member [expr {[string match u_bank_interface_${side}_$tile/* $name] || [string match u_bank_${side}_$tile/* $name]}]
      if {$side eq "i" && ([string match u_pivot_chain_$tile/* $name] || [dict exists $copies $name])} {
        set member 1
      }
      if {!$member} continue
      lappend members $inst
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
      set inside_y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr moved
      }
    }
    if {![llength $members]} {
      puts "Error: no cell of u_bank_interface_${side}_$tile or u_bank_${side}_$tile"
      exit 1
    }
    lappend channels [list bank_interface_${side}_$tile [list $x0 $y0 $x1 $y1] $members]
  }
}
puts "bank interface fences: $moved cells moved into their channels"

# Every other cell inside the array goes just west of it at the same
# height, staggered over seven columns, where legalization finds rows.
set array_x0 [tcl::mathfunc::min {*}[lmap channel $channels {lindex $channel 1 0}]]
set array_y0 [$core yMax]
set array_y1 [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_bank_* [$inst getName]]} continue
  set box [$inst getBBox]
  set array_y0 [expr {min($array_y0, [$box yMin])}]
  set array_y1 [expr {max($array_y1, [$box yMax])}]
}
set fenced [dict create]
foreach channel $channels {
  foreach inst [lindex $channel 2] {
    dict set fenced [$inst getName] 1
  }
}
set west_x [expr {$array_x0 - [ord::microns_to_dbu 20.0]}]
set evicted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $fenced [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $array_x0 || $y < $array_y0 || $y >= $array_y1} continue
  $inst setLocation [expr {$west_x - ($evicted % 7) * [ord::microns_to_dbu 4.0]}] $y
  incr evicted
}
puts "$evicted other cells moved out of the array"

foreach channel $channels {
  lassign $channel name box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}
