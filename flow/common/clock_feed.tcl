# Procedures that feed clock buffers from the nets of a built clock tree,
# shared by the tree stage and by the tree's balance on the global route.

# The nets of the tree below a root net that a buffer can hang on, each with
# its driver's location and its count of loads.
# Only nets below the root through buffers qualify, never a gated branch.
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(clkbuf|clkclone|clksplit)_} [[$driver getInst] getName]]} {
      lassign [[$driver getInst] getLocation] x y
      lappend found [list $net $x $y $loads]
    }
  }
  return $found
}

# the slow corner's clock arrival at a pin, midway between early and late
proc slow_arrival {pin_name clock} {
  set pin [lindex [get_pins $pin_name] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    puts "Error: no $clock arrival at $pin_name"
    exit 1
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Arrivals come from placement estimates, or, once a stage has routed the
# design globally ($arrival_parasitics global_routing), from the guides: the
# edits since the last call are routed incrementally, and the router is
# left ready for the next ones.
set arrival_parasitics placement
proc update_arrivals {} {
  if {$::arrival_parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack -max -scene slow
}

proc core_location {x y} {
  global block
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [lindex [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc sram_pin_arrival {buffer} {
  set latest {}
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [slow_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" clk]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Each buffer in a list moves to the tree net whose arrival best meets a
# target: the estimate is the net's arrival, the buffer's own delay and its
# wire. The first round assumes a nominal delay, and later rounds use the
# delay measured behind each buffer. A net with 8 loads takes no more, and
# no buffer that moves feeds another in the same round, so that none comes
# to hang on a net that moves too. A buffer keeps moving while its arrival
# lies further than the tolerance from the target.
# $label names the moves in the log; $legalize runs the legalizer after the
# first round, for buffers that were just placed.
proc feed_from_tree {label buffers target nominal reach wire_delay tolerance rounds legalize} {
  global sram_root
  set overhead [dict create]
  foreach buffer $buffers {
    dict set overhead [$buffer getName] $nominal
  }
  set moving $buffers
  for {set round 0} {[llength $moving] && $round < $rounds} {incr round} {
    set own_nets {}
    foreach buffer $moving {
      lappend own_nets [[[$buffer findITerm X] getNet] getName]
    }
    set candidates {}
    foreach candidate [tree_nets $sram_root] {
      lassign $candidate net x y loads
      if {[$net getName] in $own_nets} continue
      set arrival [driver_arrival $net]
      if {$arrival eq {}} continue
      lappend candidates [list $net $x $y $loads $arrival]
    }
    set moved 0
    foreach buffer $moving {
      lassign [$buffer getLocation] x y
      set input [$buffer findITerm A]
      set current [$input getNet]
      set delay [dict get $overhead [$buffer getName]]
      set best -1
      set best_cost 0
      for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] net net_x net_y loads arrival
        if {$loads >= 8 && [$net getName] ne [$current getName]} continue
        set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
        if {$distance > $reach && [$net getName] ne [$current getName]} continue
        set estimate [expr {$arrival + $delay + $distance * $wire_delay}]
        set cost [expr {abs($estimate - $target) + $distance * $wire_delay}]
        if {$best < 0 || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      if {$best < 0} {
        puts "$label round $round [$buffer getName] stays on [$current getName], no tree net within $reach um"
        continue
      }
      set net [lindex $candidates $best 0]
      if {[$net getName] ne [$current getName]} {
        lappend ::tree_nets_left [$current getName]
        $input disconnect
        $input connect $net
        lset candidates $best 3 [expr {[lindex $candidates $best 3] + 1}]
        incr moved
      }
      puts "$label round $round [$buffer getName] fed from [$net getName], [format %.0f [ord::dbu_to_microns [expr {abs([lindex $candidates $best 1] - $x) + abs([lindex $candidates $best 2] - $y)}]]] um away"
    }

    if {$round > 0 && !$moved} break

    # The fence script runs at the global level, as it does elsewhere: in
    # this procedure its own variables (tolerance among them) would
    # overwrite the procedure's.
    if {$round == 0 && $legalize} {
      uplevel #0 {
        source flow/common/fence_members.tcl
        detailed_placement
      }
    }
    update_arrivals
    set moving {}
    foreach buffer $buffers {
      set arrival [sram_pin_arrival $buffer]
      set net [[$buffer findITerm A] getNet]
      lassign [$buffer getLocation] x y
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] net_x net_y
      set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
      dict set overhead [$buffer getName] [expr {$arrival - [driver_arrival $net] - $distance * $wire_delay}]
      puts "$label round $round [$buffer getName] clk [format %.3f $arrival] ns, target [format %.3f $target]"
      if {abs($arrival - $target) > $tolerance} {
        lappend moving $buffer
      }
    }
  }
}

# A tree buffer whose loads have all moved away is taken out, and so up the
# tree, from the nets that the moves left.
set tree_buffer_names {^(clkbuf|clkclone|clksplit|wire|delaybuf)}
proc remove_idle_tree_buffers {names} {
  global block
  set removed 0
  set names [lsort -unique $names]
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp $::tree_buffer_names [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL" && [$input getName] ni $names} {
      lappend names [$input getName]
    }
  }
  return $removed
}

proc register_drivers {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp $::tree_buffer_names [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [regexp $::tree_buffer_names [[$driver getInst] getName]]} {
      lappend found [$driver getInst]
    }
  }
  return $found
}
