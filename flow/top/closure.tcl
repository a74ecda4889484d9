set eco_rounds 2
set eco_edits_first 1
set eco_estimates 1

source flow/top/neighbours.tcl

# The chain order put the cfg_clk reset synchronizer's second stage ahead of
# its first, which then fed a lockup latch as well as the second stage, and
# the crossing check failed on it (top-netlist-2). The two stages swap their
# places in the chain, so the first stage feeds only the second.
proc synchronizer_order {} {
  global block synchronizer_first_stage
  set swapped 0
  foreach first [$block getInsts] {
    if {![string match $synchronizer_first_stage [$first getName]] || [$first findITerm SCD] eq "NULL"} continue
    set first_net [[$first findITerm Q] getNet]
    set second ""
    set scan_load ""
    foreach iterm [$first_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
        set second $inst
      } elseif {$pin ne "SCD"} {
        set scan_load $iterm
      }
    }
    if {$scan_load eq ""} continue
    if {[[$scan_load getInst] findITerm GATE_N] eq "NULL"} {
      puts "Error: [$first getName] feeds [$scan_load getName], which is not a lockup latch"
      exit 1
    }
    if {$second eq "" || [[$second findITerm Q] getNet] ne [[$first findITerm SCD] getNet]} {
      puts "Error: [$first getName] feeds [$scan_load getName] and its second stage is not just ahead of it in the chain"
      exit 1
    }
    set ahead [[$second findITerm SCD] getNet]
    set second_net [[$second findITerm Q] getNet]
    [$second findITerm SCD] disconnect
    [$first findITerm SCD] disconnect
    $scan_load disconnect
    [$first findITerm SCD] connect $ahead
    [$second findITerm SCD] connect $first_net
    $scan_load connect $second_net
    puts "[$first getName] now ahead of [$second getName] in its chain, [$scan_load getName] follows the second stage"
    incr swapped
  }
  puts "$swapped synchronizers reordered in their chains"
}

# a pin by the name that a report prints, brackets of instance names too
proc report_pin {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pins] != 1} {
    puts "Error: no single pin $name"
    exit 1
  }
  return $pins
}

# One clock leaf kept an antenna violation through every diode pass: the
# diodes join its wire above Metal2, where the long segment lies (top-whole-2).
# A clock pin that still breaks a rule gets a buffer beside it, so that the
# long wire ends on the larger gate of the buffer.
proc clock_antenna_buffers {} {
  global block report_dir
  set report $report_dir/antenna_closure_start.rpt
  if {![check_antennas -report_file $report]} {
    puts "clock antennas: none"
    return
  }
  set pins {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current [$block findITerm [string map {\\ {}} $pin]]
    } elseif {[string match *(VIOLATED)* $line] && [info exists current] && $current ne "NULL"} {
      if {[[$current getNet] getSigType] eq "CLOCK" && [$current getInst] ni [lmap iterm $pins {$iterm getInst}]} {
        lappend pins $current
      }
    }
  }
  close $file
  foreach iterm $pins {
    set buffer [clock_pin_buffer $iterm clock_antenna_buffer]
    puts "clock antennas: [$iterm getName] buffered by [$buffer getName]"
  }
}

# Drivers over their capacitance limit after routing take the next drive
# strength of their cell, or else a buffer beside the pin, as a macro output
# does. The resizer left these six, and the slew of two reset nets that
# cross the die (top-whole-2).
proc capacitance_leftovers {} {
  global block
  tee -quiet -variable report {report_check_types -max_capacitance -violators}
  set count 0
  set mended {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [report_pin $name]]
    set inst [$iterm getInst]
    if {$inst in $mended} continue
    lappend mended $inst
    incr count
    puts "capacitance: $name [stronger_drive $iterm capacitance_buffer]"
  }
  puts "capacitance: $count drivers mended"
}

# A net whose far loads break the slew limit gets repeaters: its loads are
# grouped by repeater_reach, each group gets a buffer, and the buffers form
# a spanning tree from the driver with a repeater on every repeater_reach of
# its edges.
set repeater_cell sg13g2_buf_4
set repeater_reach 700
proc slew_repeaters {} {
  global block repeater_cell repeater_reach
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set net [[sta::sta_to_db_pin [report_pin $name]] getNet]
    if {[$net getSigType] ne "SIGNAL" || $net in $nets} continue
    lappend nets $net
  }
  set reach [ord::microns_to_dbu $repeater_reach]
  foreach net $nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y

    # load groups
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set placed 0
      for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [lindex $groups $group] group_x group_y members
        if {abs($x - $group_x) + abs($y - $group_y) <= $reach / 2} {
          lappend members $iterm
          lset groups $group [list $group_x $group_y $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }

    # spanning tree from the driver, nearest group first
    set tree [list [list $driver_x $driver_y $net]]
    set left $groups
    while {[llength $left]} {
      set best ""
      foreach group $left {
        lassign $group x y
        foreach node $tree {
          lassign $node node_x node_y
          set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $group $node]
          }
        }
      }
      lassign $best distance group node
      set left [lsearch -all -inline -not -exact $left $group]
      lassign $group x y members
      lassign $node node_x node_y node_net
      set steps [expr {max(1, int(ceil(double($distance) / $reach)))}]
      set source $node_net
      for {set step 1} {$step <= $steps} {incr step} {
        set step_x [expr {$node_x + ($x - $node_x) * $step / $steps}]
        set step_y [expr {$node_y + ($y - $node_y) * $step / $steps}]
        lassign [new_buffer $repeater_cell slew_repeater $source $step_x $step_y] repeater source
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $source
      }
      lappend tree [list $x $y $source]
    }
    puts "slew: [$net getName] split into [llength $groups] groups"
  }
  puts "slew: [llength $nets] nets repeated"
}

proc eco_edits {} {
  neighbour_clocks
  synchronizer_order
  clock_antenna_buffers
  capacitance_leftovers
  slew_repeaters
}
