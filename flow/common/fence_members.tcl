# New buffers and ties belong to no fence, so each one that lies inside a
# fence joins its group. The legalizer would move it out of the fence. The
# bank channels are left to the next step.
set joined 0
foreach region [[ord::get_db_block] getRegions] {
  if {[string match bank_interface_* [$region getName]]} continue
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "$joined new cells joined their fences"

# At the top, a new cell over the tile array, where no rows lie, or in a bank
# channel, goes to the channel that holds most of the pins that it connects
# to, at its own x, and joins its fence. Placed by location alone, a repeater
# on a net from a south channel to the west region landed in the north
# channel above, and its net crossed the array twice. A cell with no pin in
# any channel goes just west of the array.
set channel_boxes {}
foreach region [[ord::get_db_block] getRegions] {
  if {![string match bank_interface_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend channel_boxes [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc channel_votes {inst boxes tolerance} {
  set votes [lrepeat [llength $boxes] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] > 200} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[[$other_inst getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        if {!$found} continue
      } else {
        lassign [$other_inst getLocation] x y
      }
      set index 0
      foreach box $boxes {
        lassign $box - x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 - $tolerance && $y <= $y1 + $tolerance} {
          lset votes $index [expr {[lindex $votes $index] + 1}]
        }
        incr index
      }
    }
  }
  return $votes
}
if {[llength $channel_boxes]} {
  set array_x0 [tcl::mathfunc::min {*}[lmap box $channel_boxes {lindex $box 1}]]
  set array_x1 [tcl::mathfunc::max {*}[lmap box $channel_boxes {lindex $box 3}]]
  set array_y0 [tcl::mathfunc::min {*}[lmap box $channel_boxes {lindex $box 2}]]
  set array_y1 [tcl::mathfunc::max {*}[lmap box $channel_boxes {lindex $box 4}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $array_x0 || [$box xMin] >= $array_x1} continue
    set array_y0 [expr {min($array_y0, [$box yMin])}]
    set array_y1 [expr {max($array_y1, [$box yMax])}]
  }
  set margin [ord::microns_to_dbu 14.0]
  set tolerance [ord::microns_to_dbu 5.0]
  set west_x [expr {$array_x0 - [ord::microns_to_dbu 20.0]}]
  set drawn 0
  set evicted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $array_x0 || $x >= $array_x1 || $y < $array_y0 || $y >= $array_y1} continue
    set votes [channel_votes $inst $channel_boxes $tolerance]
    set best -1
    set best_votes 0
    set best_distance 0
    set index 0
    foreach box $channel_boxes count $votes {
      lassign $box - x0 y0 x1 y1
      set distance [expr {abs($x - min(max($x, $x0), $x1)) + abs($y - min(max($y, $y0), $y1))}]
      if {$count > $best_votes || ($count == $best_votes && $count > 0 && $distance < $best_distance)} {
        set best $index
        set best_votes $count
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0} {
      $inst setLocation $west_x $y
      incr evicted
      continue
    }
    lassign [lindex $channel_boxes $best] group x0 y0 x1 y1
    set inside_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    set inside_y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
    $inst setLocation $inside_x $inside_y
    $group addInst $inst
    incr drawn
  }
  puts "$drawn new cells drawn into the channel of their pins, $evicted moved west of the array"
}
