# The tree builder balances only the registers. SRAM clock pins, hardened
# blocks and every clock beside clk are brought to the registers' mean
# arrival at the slow corner here, by buffers sized from measured arrivals.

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

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack -max -scene slow
}

proc core_location {x y} {
  global block
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

update_arrivals
set register_mean [mean_clock_arrival clk slow]
puts "clk register mean [format %.3f $register_mean] ns"

# SRAM clock pins
# Each SRAM's buffer moves to the tree net whose arrival best meets a target
# a little ahead of the registers. The early clock gives the slow read path
# time and the SRAM inputs hold margin. A leaf beside the SRAM arrives with
# the registers, so nets up to sram_reach away are tried. The first choice
# assumes a nominal buffer delay, and later rounds use the delay measured
# behind each buffer.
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

if {[llength $sram_buffers]} {
  feed_from_tree sram $sram_buffers [expr {$register_mean - $sram_clock_lead}] $sram_buffer_delay \
    $sram_reach $sram_wire_delay $sram_tolerance $sram_rounds 1
}

# late leaves
# The tree can reach a far corner of the die through a long wire from a
# buffer near the centre, which puts a few registers well behind the rest.
# A tree buffer that drives a register, a repair buffer on a long wire among
# them, and whose latest load lies over late_leaf_limit, is fed from the tree
# net that brings it nearest the registers' mean, with the SRAM buffers'
# reach and wire delay.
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

if {[info exists late_leaf_limit]} {
  set tree_nets_left {}
  set late_leaves {}
  foreach inst [register_drivers $sram_root] {
    set latest [sram_pin_arrival $inst]
    if {$latest ne {} && $latest > $late_leaf_limit} {
      lappend late_leaves $inst
    }
  }
  puts "[llength $late_leaves] tree buffers with a load after $late_leaf_limit ns"
  if {[llength $late_leaves]} {
    feed_from_tree leaf $late_leaves $register_mean $sram_buffer_delay \
      $sram_reach $sram_wire_delay [expr {$late_leaf_limit - $register_mean}] $sram_rounds 0
    puts "[remove_idle_tree_buffers $tree_nets_left] idle tree buffers removed"
    update_arrivals
  }
}

# hardened blocks
# A block's own tree delays its registers by its internal latency, so its
# clock pin is reached that much ahead of the top's registers. The builder
# balances on the earliest latency of the view, so the pins are delayed by
# buffers beside them until the mean latency of the view lines up.
proc view_latency {liberty pin_name} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      puts "Error: no $type on $pin_name in $liberty"
      exit 1
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set block_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || $master in $tree_sram_masters} continue
  set liberty [lsearch -inline [dict get $macro_libs slow] */${master}_slow.lib]
  set target [expr {$register_mean - [view_latency $liberty clk]}]
  set box [[$inst findITerm clk] getBBox]
  set location [core_location [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set block_pins [$inst getName]/clk [list $target $location]
}

# The first buffer on a long wire can gain as much as it adds, so the
# buffers go in one a round and every round is measured.
for {set round 0} {[dict size $block_pins] && $round < $block_rounds} {incr round} {
  update_arrivals
  set inserted 0
  foreach {pin entry} $block_pins {
    lassign $entry target location
    set arrival [slow_arrival $pin clk]
    puts "round $round $pin clk [format %.3f $arrival] ns, target [format %.3f $target]"
    if {$target - $arrival < $block_tolerance} continue
    set name [string map {/ _} $pin]_delay_$round
    insert_buffer -buffer_cell $block_delay_buffer -load_pins [get_pins $pin] -location $location \
      -buffer_name $name -net_name $name
    incr inserted
  }
  if {!$inserted} break
}

# other clocks
# Every other clock comes from its own port with a short tree. Delay cells
# and then buffers go in at the port, each kind while the gap is larger than
# its last measured step, and the last kind while it is larger than half.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq "clk"} continue
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  set location [core_location [[$port getBBox] xCenter] [[$port getBBox] yCenter]]
  set count 0
  update_arrivals
  set gap [expr {$register_mean - [mean_clock_arrival $name slow]}]
  foreach {cell first_gap} $balance_cells {
    set step $first_gap
    set last [expr {$cell eq [lindex $balance_cells end-1]}]
    while {$gap >= $balance_tolerance && $gap >= ($last ? $step / 2 : $step)} {
      insert_buffer -buffer_cell $cell -net [get_nets [[$port getNet] getName]] -location $location \
        -buffer_name ${name}_balance_$count -net_name ${name}_balance_$count
      incr count
      update_arrivals
      set next [expr {$register_mean - [mean_clock_arrival $name slow]}]
      set step [expr {$gap - $next}]
      set gap $next
      puts "$name: $cell adds [format %.3f $step] ns, [format %.3f $gap] ns left"
      if {$step < 0.01} {
        puts "Error: $cell on $name moved its mean by [format %.3f $step] ns"
        exit 1
      }
    }
  }
  puts "$name balanced to clk with $count cells, mean [format %.3f [mean_clock_arrival $name slow]] ns against [format %.3f $register_mean]"
}
