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
# channel, goes to the level of channels that holds most of the pins that it
# connects to, in the channel of its own column, and joins its fence. Placed
# by location alone, a repeater on a net from a south channel to the west
# region landed in the north channel above, and its net crossed the array
# twice.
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
      } elseif {[$other_inst getGroup] ne "NULL"} {
        lassign [$other_inst getLocation] x y
      } else {
        continue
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
  set adoptees {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x < $array_x0 || $x >= $array_x1 || $y < $array_y0 || $y >= $array_y1} continue
    lappend adoptees $inst
  }

  # A repeater chain over a tile has pins in a channel only at its ends, so
  # each pass takes the cells that see a channel through cells already moved.
  set drawn 0
  for {set pass 0} {$pass < 20 && [llength $adoptees]} {incr pass} {
    set waiting {}
    set moves {}
    foreach inst $adoptees {
      lassign [$inst getLocation] x y
      # votes add up over the channels of one level of the array, and the
      # cell stays in the column that it lies over
      set votes [channel_votes $inst $channel_boxes $tolerance]
      set level_votes [dict create]
      foreach box $channel_boxes count $votes {
        dict incr level_votes [lindex $box 2] $count
      }
      set best_level ""
      set best_votes 0
      dict for {level count} $level_votes {
        if {$count > $best_votes || ($count == $best_votes && $count > 0 && abs($y - $level) < abs($y - $best_level))} {
          set best_level $level
          set best_votes $count
        }
      }
      if {$best_level eq ""} {
        lappend waiting $inst
        continue
      }
      set best -1
      set best_distance 0
      set index 0
      foreach box $channel_boxes {
        lassign $box - x0 y0 x1 y1
        if {$y0 == $best_level} {
          set distance [expr {abs($x - min(max($x, $x0), $x1 - 1))}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        incr index
      }
      lappend moves $inst $best
    }
    if {![llength $moves]} break
    foreach {inst best} $moves {
      lassign [$inst getLocation] x y
      lassign [lindex $channel_boxes $best] group x0 y0 x1 y1
      $inst setLocation [expr {min(max($x, $x0 + $margin), $x1 - $margin)}] [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
      $group addInst $inst
      incr drawn
    }
    set adoptees $waiting
  }

  # cells that see no channel at all go to the nearest one
  set nearest 0
  foreach inst $adoptees {
    lassign [$inst getLocation] x y
    set best ""
    foreach box $channel_boxes {
      lassign $box group x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1} continue
      set distance [expr {$y < $y0 ? $y0 - $y : ($y >= $y1 ? $y - $y1 : 0)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $group [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]]
      }
    }
    if {$best eq ""} continue
    lassign $best - group inside_y
    $inst setLocation $x $inside_y
    $group addInst $inst
    incr nearest
  }
  puts "$drawn new cells drawn into the channel of their pins, $nearest into the nearest channel"
}
