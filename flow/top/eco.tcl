# Each round reroutes the nets that it edits, and a path that the last round
# left alone can fail after it (u_pivot_chain_0 in clean-2). The stage stops
# at the first clean round.
set eco_rounds 3
set electrical_free_ports {scan_en scan_mode}

# The two cells in front of u_boundary/u_multiplier_1 on the worst paths are
# single-drive gates (o21ai_1) that drive a 0.06 to 0.08 pF wire into the
# multiplier, with a 0.9 to 1.2 ns output transition (top-closure-1). A
# gate on a path short of the setup margin whose output transition is above
# slow_transition takes a stronger drive of its cell, or else a buffer beside
# its output, which then drives the wire.
#
# Round 0 of the ECO at 51f2711 had 1,292 endpoints under the setup margin,
# and a look at the worst 200 left the bank interfaces' a21o_1 gates to a
# second round (-0.595 ns in round 1 at 3a636b5). A net that a round routes
# again can come out longer: u_control/_1022_ (nor4_2) went from 0.106 to
# 0.263 pF and its path from +0.781 to -1.151 ns in round 1 at 8b3cfaa. So
# every path within slow_path_slack of failing is looked at.
set slow_transition 0.5
set slow_path_count 20000
set slow_path_slack 1.0
proc slow_drivers {} {
  global slow_transition slow_path_count slow_path_slack
  set paths [find_timing_paths -path_delay max -scenes slow -path_group clk \
    -group_path_count $slow_path_count -slack_max $slow_path_slack]
  set drivers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
      if {[get_property $pin slew_max] <= $slow_transition} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $pin in $drivers} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      lappend drivers $pin
    }
  }
  foreach pin $drivers {
    puts "slow drivers: [get_full_name $pin] [stronger_drive $pin slow_driver_buffer $slow_transition]"
  }
  puts "slow drivers: [llength $drivers] gates"
  return [llength $drivers]
}

# The closing ECO's hold repair read five coef_data outputs as met on its
# placement estimates, which put the register tree 1.5 ns late, and after
# routing they missed the neighbours' hold by up to 0.305 ns (top-closure-1).
# Here the outputs are timed on the extraction alone. An output short of
# hold at either corner gets delay cells ahead of its port buffer, one at a
# time, while its setup slack stays above the setup margin.
set port_delay_cell sg13g2_dlygate4sd3_1
set port_delay_limit 4
proc port_slack {port delay scene {side -to}} {
  set paths [find_timing_paths $side $port -path_delay $delay -scenes $scene]
  if {![llength $paths]} {
    puts "Error: no $delay path $side [get_full_name $port] at $scene"
    exit 1
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
proc port_hold_slack {port} {
  global neighbour_output_slow neighbour_output_fast
  set_clock_latency $neighbour_output_slow [get_clocks neighbour_out]
  set slow [port_slack $port min slow]
  set_clock_latency $neighbour_output_fast [get_clocks neighbour_out]
  return [expr {min($slow, [port_slack $port min fast])}]
}

# One delay cell ahead of an output's port buffer. It is taken out again,
# and the proc returns 0, when the port's setup slack falls below the setup
# margin.
proc output_delay_cell {port} {
  global block port_delay_cell setup_margin
  set buffer [[[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    puts "Error: no port buffer on [get_full_name $port]"
    exit 1
  }
  lassign [$buffer getLocation] x y
  set input [[$buffer findITerm A] getNet]
  lassign [new_buffer $port_delay_cell port_hold $input $x $y] cell delayed
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $delayed
  if {[port_slack $port max slow] < $setup_margin} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
    return 0
  }
  return 1
}
proc port_hold_cells {} {
  global port_delay_limit
  set count 0
  foreach port [get_ports {cap_ready coef_valid coef_index[*] coef_data[*]}] {
    set name [get_full_name $port]
    set hold [port_hold_slack $port]
    if {$hold >= 0} continue
    set setup [port_slack $port max slow]
    set cells 0
    while {$hold < 0 && $cells < $port_delay_limit} {
      if {![output_delay_cell $port]} break
      incr cells
      incr count
      set hold [port_hold_slack $port]
      set setup [port_slack $port max slow]
    }
    puts [format "port hold: %s %d cells, hold %.3f ns, setup %.3f ns" $name $cells $hold $setup]
  }
  puts "port hold: $count cells"
  return $count
}

# In shift mode the register file runs on clk and its outputs are timed
# from the mean arrival, as the other ports are, while the functional
# constraints time them from the cfg_clk pin with about 5 ns of hold to
# spare. Sign-off read s_axi_rdata[16] 2 ps short of hold in shift mode
# (top-check-a), and the flow read +6 ps on the same layout. The ECO reads
# shift mode's hold in a session of its own, and an AXI or scan output short
# of the hold margin there gets one delay cell a round.
set mode_hold_sdc constraints/brookite_dpd.shift.sdc
set mode_hold_outputs {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[*]}
set mode_hold_inputs {cap_valid cap_obs[*] cap_pd[*] coef_ready}
set mode_hold_ports [concat $mode_hold_outputs $mode_hold_inputs]
proc mode_hold_cells {} {
  global mode_hold_outputs hold_margin
  set count 0
  foreach port [get_ports $mode_hold_outputs] {
    set name [get_full_name $port]
    if {![dict exists $::mode_hold_slacks $name]} continue
    set hold [dict get $::mode_hold_slacks $name]
    if {$hold >= $hold_margin} continue
    set added [output_delay_cell $port]
    incr count $added
    puts [format "shift hold: %s at %.3f ns, %d cells, setup %.3f ns" $name $hold $added [port_slack $port max slow]]
  }
  puts "shift hold: $count cells"
  return $count
}

# The inputs' hold counts from the register nearest the mean clock arrival,
# as in the SDC. Sign-off read cap_pd[16] at -0.005 ns at the fast corner
# where the ECO's last round had read +0.029 ns or more (final-a), so an
# input short of the hold margin gets delay cells behind its port buffer,
# while its setup slack stays above the setup margin. Shift mode read the
# same input 12 ps worse than the functional mode, so an input's slack here
# also takes any shortfall of shift mode's, read on the same extraction,
# against the functional one.
proc input_hold_slack {port} {
  return [expr {min([port_slack $port min slow -from], [port_slack $port min fast -from])}]
}
proc input_hold_cells {} {
  global block port_delay_cell port_delay_limit setup_margin hold_margin
  set count 0
  foreach port [get_ports {cap_valid cap_obs[*] cap_pd[*] coef_ready}] {
    set name [get_full_name $port]
    set mode_offset 0.0
    if {[dict exists $::mode_hold_slacks $name]} {
      set mode_offset [expr {min(0.0, [dict get $::mode_hold_slacks $name] - [input_hold_slack $port])}]
    }
    set hold [expr {[input_hold_slack $port] + $mode_offset}]
    if {$hold >= $hold_margin} continue
    set setup [port_slack $port max slow -from]
    set buffer ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      puts "Error: no port buffer on $name"
      exit 1
    }
    set cells 0
    while {$hold < $hold_margin && $cells < $port_delay_limit} {
      set output [[$buffer findITerm X] getNet]
      set loads [lsearch -all -inline -not -exact [$output getITerms] [$buffer findITerm X]]
      lassign [$buffer getLocation] x y
      lassign [new_buffer $port_delay_cell input_hold $output $x $y] cell delayed
      foreach load $loads {
        $load disconnect
        $load connect $delayed
      }
      if {[port_slack $port max slow -from] < $setup_margin} {
        foreach load $loads {
          $load disconnect
          $load connect $output
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $delayed
        break
      }
      set buffer $cell
      incr cells
      incr count
      set hold [expr {[input_hold_slack $port] + $mode_offset}]
      set setup [port_slack $port max slow -from]
    }
    puts [format "input hold: %s %d cells, hold %.3f ns, setup %.3f ns" $name $cells $hold $setup]
  }
  puts "input hold: $count cells"
  return $count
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

# Drivers over their capacitance limit after routing take a stronger drive
# of their cell, or else a buffer beside the pin, as a macro output does.
# The resizer left these six, and the slew of two reset nets that cross the
# die (top-whole-2).
proc capacitance_leftovers {} {
  global block slow_transition
  set report [electrical_report -max_capacitance]
  set count 0
  set mended {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [report_pin $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst in $mended} continue
    lappend mended $inst
    incr count
    puts "capacitance: $name [stronger_drive $pin capacitance_buffer $slow_transition]"
  }
  puts "capacitance: $count drivers mended"
  return $count
}

# The route stage's antenna diodes come after its repair, so a diode can be
# a driver's ninth load against the fanout limit of 8 (clean-2). A driver
# over the limit keeps its nearest loads, and the rest go to buffers of their
# own, each placed among its loads. The antenna passes of the same round
# can add a diode again, as they did to fanout25385 in round 1 at 3a636b5,
# so each driver is left fanout_headroom loads under the limit.
set fanout_buffer_cell sg13g2_buf_4
set fanout_headroom 1
proc fanout_splits {} {
  global block fanout_buffer_cell fanout_headroom
  set report [electrical_report -max_fanout]
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-\d+\s+)?\(VIOLATED\)} $line -> name limit fanout]} continue
    set limit [expr {$limit - $fanout_headroom}]
    set driver [sta::sta_to_db_pin [report_pin $name]]
    set net [$driver getNet]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set loads [lsort -integer -index 0 $loads]
    set fanout [expr {[llength $loads] + [llength [$net getBTerms]]}]

    # each buffer takes one place of a kept load
    set buffers 1
    while {$fanout - ($limit - $buffers) > $buffers * $limit} {
      incr buffers
    }
    set moved [lrange $loads [expr {$limit - $buffers - [llength [$net getBTerms]]}] end]
    for {set group 0} {$group < $buffers} {incr group} {
      set members [lrange $moved [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
      if {![llength $members]} break
      set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / double([llength $members]))}]
      lassign [new_buffer $fanout_buffer_cell fanout_buffer $net $x $y] buffer buffered
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $buffered
      }
    }
    puts "fanout: $name $fanout loads, [llength $moved] moved to $buffers buffers"
    incr count
  }
  puts "fanout: $count drivers split"
  return $count
}

# A net whose far loads break the slew limit gets repeaters: its loads are
# grouped by repeater_reach, each group gets a buffer, and the buffers form
# a spanning tree from the driver with a repeater on every repeater_reach of
# its edges.
set repeater_cell sg13g2_buf_4
set repeater_reach 700
proc slew_repeaters {} {
  global block repeater_cell repeater_reach
  set report [electrical_report -max_slew]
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
  return [llength $nets]
}

# The reset copy for tile 2 hung on a 1.3 mm tree net and saw 256 ps at the
# typical corner, over the 150 ps limit (whole run of top-final-1). A
# register clock pin over clock_pin_slew at the slow corner gets a buffer.
set clock_pin_slew 0.2
proc clock_pin_buffers {} {
  global block clock_pin_slew
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {![string is double -strict $slew] || $slew <= $clock_pin_slew} continue
      set buffer [clock_pin_buffer $iterm clock_pin_buffer]
      puts [format "%s: clock pin slew %.3f ns, buffer %s" [$iterm getName] $slew [$buffer getName]]
      incr count
    }
  }
  puts "$count register clock pins buffered"
  return $count
}

# One clock leaf kept an antenna violation through every diode pass: the
# diodes join its wire above Metal2, where the long segment lies (top-whole-2).
# A clock pin that still breaks a rule gets a buffer beside it, so that the
# long wire ends on the larger gate of the buffer.
proc clock_antenna_buffers {} {
  global block report_dir
  set report $report_dir/antenna_eco_start.rpt
  if {![check_antennas -report_file $report]} {
    puts "clock antennas: none"
    return 0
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
  return [llength $pins]
}

# Each class of violation gets its own edits, counted for the stage's
# metrics.
proc eco_edits {} {
  dict incr ::eco_edit_counts setup [slow_drivers]
  dict incr ::eco_edit_counts electrical [capacitance_leftovers]
  dict incr ::eco_edit_counts electrical [fanout_splits]
  dict incr ::eco_edit_counts electrical [slew_repeaters]
  dict incr ::eco_edit_counts electrical [clock_pin_buffers]
  dict incr ::eco_edit_counts antenna [clock_antenna_buffers]
  dict incr ::eco_edit_counts hold [port_hold_cells]
  dict incr ::eco_edit_counts hold [input_hold_cells]
  dict incr ::eco_edit_counts hold [mode_hold_cells]
}
