set eco_rounds 2

# The outside driver of a clock port must not see a long wire. The clk
# port's only buffer stood 2.3 mm inside the die and the port stage took
# 0.75 ns (top-final-1). A buffer or diode on a clock port's net farther
# than clock_port_reach moves beside the port and leaves its fence.
set clock_port_reach 100
proc clock_ports_near {} {
  global block clock_port_reach
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [ord::microns_to_dbu $clock_port_reach]
  foreach clock [all_clocks] {
    set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
    set x [expr {min(max([[$port getBBox] xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([[$port getBBox] yCenter], [$core yMin]), [$core yMax] - 2 * $row_height)}]
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp"} continue
      lassign [$inst getLocation] inst_x inst_y
      if {abs($inst_x - $x) + abs($inst_y - $y) <= $reach} continue
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $inst setLocation $x $y
      puts "[$inst getName] ($master) moved beside clock port [$port getName]"
    }
  }
}

# The tree builder balanced the test clock mux input with 25 delay buffers,
# so in shift mode the register file saw clk 3.3 ns after the mean register
# arrival, and the AXI inputs missed hold (whole run of top-final-1). The
# delay buffers are removed and the repeater after them taps the clk tree
# where the register file sees clk test_clock_lead ahead of the mean.
set test_clock_pin u_cfg_clock_mux/u_mux/A1
set test_clock_lead 0.3
proc pin_arrival {iterm} {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    puts "Error: no clock arrival at [$iterm getName]"
    exit 1
  }
  return $arrival
}
proc test_clock_tap {} {
  global block test_clock_pin test_clock_lead
  set mux_input [$block findITerm $test_clock_pin]
  if {$mux_input eq "NULL"} {
    puts "Error: no test clock mux input $test_clock_pin"
    exit 1
  }
  # single-load chain above the mux input
  set repeaters {}
  set delays {}
  set iterm $mux_input
  while 1 {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    if {[string match *delaybuf_* [$inst getName]]} {
      lappend delays $inst
    } elseif {![llength $delays]} {
      lappend repeaters $inst
    } else {
      break
    }
    set iterm [$inst findITerm A]
  }
  if {![llength $delays]} {
    puts "test clock input: no delay buffers ahead of $test_clock_pin"
    return
  }
  if {![llength $repeaters]} {
    puts "Error: no repeater between the test clock delay buffers and $test_clock_pin"
    exit 1
  }
  set first_repeater [[lindex $repeaters end] findITerm A]
  set branch [[[lindex $delays end] findITerm A] getNet]

  # repeater and register file tree delays, functional mode
  set mux [$mux_input getInst]
  set repeater_delay [expr {[pin_arrival $mux_input] - [pin_arrival $first_repeater]}]
  set tree_delay [expr {[mean_clock_arrival cfg_clk slow] - [pin_arrival [$mux findITerm A0]]}]
  set target [expr {[mean_clock_arrival clk slow] - $test_clock_lead - $tree_delay - $repeater_delay}]

  # candidate taps up to the port
  set best ""
  set net $branch
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set arrival [pin_arrival $driver]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $arrival]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [$input getNet]
  }
  lassign $best tap arrival

  # reconnection
  $first_repeater disconnect
  foreach inst $delays {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }
  $first_repeater connect $tap
  puts [format "test clock input: %d delay buffers removed, tap %s at %.3f ns for a target of %.3f ns" \
    [llength $delays] [$tap getName] $arrival $target]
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
}

proc eco_edits {} {
  test_clock_tap
  clock_pin_buffers
  clock_ports_near
}
