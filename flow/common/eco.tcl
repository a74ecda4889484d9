source flow/common/open.tcl
source flow/common/views.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
if {[info exists clock_routing_layers]} {
  set_routing_layers -clock [join $clock_routing_layers -]
}
set block [ord::get_db_block]

# A buffer added in one round has its wires extracted in the next.
set eco_rounds 2

# A net named like an instance is read back from SPEF as that instance's
# pins (STA-1652), and Verilog readers refuse the netlist. The SRAM clock
# buffers and their nets shared names, so such a net gets the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
    puts "Error: net $name shares its name with an instance and cannot take ${name}_net"
    exit 1
  }
  incr renamed
}
puts "$renamed nets renamed apart from instances"

# extraction in a session of its own
proc extract_corners {} {
  global build_dir
  write_db $build_dir/5_eco_extract.odb
  set ::env(EXTRACT_DB) $build_dir/5_eco_extract.odb
  set ::env(EXTRACT_PREFIX) $build_dir/5_eco
  exec openroad -no_init -threads $::env(THREADS) -exit flow/common/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_eco_$corner.spef
  }
}

# slack and electrical violations
proc eco_state {} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene slow])}]
  tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set violations [regexp -all {\(VIOLATED\)} $electrical]
  return [list $setup $hold $violations]
}

# pins of each signal and clock net
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}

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
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {![string is double -strict $slew] || $slew <= $clock_pin_slew} continue
      while {[$block findInst clock_pin_buffer_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master clock_pin_buffer_$index]
      set buffered [odb::dbNet_create $block clock_pin_buffer_${index}_net]
      $buffered setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      $iterm connect $buffered
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "%s: clock pin slew %.3f ns, buffer clock_pin_buffer_%d" [$iterm getName] $slew $index]
      incr count
    }
  }
  puts "$count register clock pins buffered"
}

set drc_report $report_dir/eco_drc.rpt
set route_arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 64]
set antenna_rounds 2
set round 0
set repaired 0
while 1 {
  extract_corners
  lassign [eco_state] setup hold violations
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d electrical violations" $round $setup $hold $violations]
  if {($setup >= 0 && $hold >= 0 && $violations == 0) || $round == $eco_rounds} break
  incr round

  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  if {$round == 1} {
    test_clock_tap
    clock_pin_buffers
    clock_ports_near
  }
  source flow/common/fence_members.tcl
  detailed_placement
  filler_placement $fill_cells
  global_connect

  # changed nets lose their wires
  set changed [dict create]
  dict for {name net_pin_list} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $net_pin_list} {
      dict set changed $name [$block findNet $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr repaired [dict size $changed]
  puts "eco round $round: [dict size $changed] nets routed again"
  # without -allow_congestion, overflow stops the stage
  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  detailed_route {*}$route_arguments

  # antenna_repair.tcl keeps its own antenna_round, so the passes count apart
  set antenna_pass 0
  while {[check_antennas -report_file $report_dir/antenna_eco.rpt] && $antenna_pass < $antenna_rounds} {
    incr antenna_pass
    remove_fillers
    set antenna_iterations 1
    source flow/common/antenna_repair.tcl
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_arguments
  }
}
set antenna_nets [check_antennas -report_file $report_dir/antenna_eco.rpt]

set stage eco
source flow/common/report_stage.tcl

set drc 0
if {$round > 0} {
  if {![file exists $drc_report]} {
    puts "Error: no router report $drc_report"
    exit 1
  }
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc
    }
  }
  close $file
}
set unrouted [expr {![design_is_routed -verbose]}]
set metrics [open $report_dir/eco_metrics.txt w]
puts $metrics "eco_rounds $round"
puts $metrics "renamed_nets $renamed"
puts $metrics "repaired_nets $repaired"
puts $metrics [format "setup_slow_ns %.3f" $setup]
puts $metrics [format "hold_ns %.3f" $hold]
puts $metrics "electrical_violations $violations"
puts $metrics "drc $drc"
puts $metrics "antenna_nets $antenna_nets"
puts $metrics "unrouted $unrouted"
close $metrics
puts [exec cat $report_dir/eco_metrics.txt]

write_db $build_dir/5_eco.odb
if {$unrouted} {
  puts "Error: nets left unrouted"
  exit 1
}
