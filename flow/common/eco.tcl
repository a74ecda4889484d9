source flow/common/open.tcl
source flow/common/views.tcl
read_db $::env(STAGE_SOURCE)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
if {[info exists clock_routing_layers]} {
  set_routing_layers -clock [join $clock_routing_layers -]
}
set block [ord::get_db_block]

# The level's edits are in flow/LEVEL/eco.tcl, with eco_rounds and the proc
# eco_edits, which runs in each round on the last extraction. The resizer's
# repair is not used here: it estimates the nets that it changes from their
# placement, next to extracted ones, and that mixed view put the top's clock
# tree 1.5 ns late and strung 15 rebuffers on one path (top-closure-1). A
# buffer added in one round has its wires extracted in the next.
set eco_stage $::env(STAGE)
set eco_name [regsub {^[0-9]+_} $eco_stage {}]
set eco_edit_counts [dict create setup 0 hold 0 electrical 0 antenna 0]
source flow/$level/$eco_name.tcl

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
  global build_dir eco_stage
  write_db $build_dir/${eco_stage}_extract.odb
  set ::env(EXTRACT_DB) $build_dir/${eco_stage}_extract.odb
  set ::env(EXTRACT_PREFIX) $build_dir/$eco_stage
  exec openroad -no_init -threads $::env(THREADS) -exit flow/common/extract.tcl >@ stdout 2>@ stderr
  read_extraction
  mode_hold
}
proc read_extraction {} {
  global build_dir eco_stage
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${eco_stage}_$corner.spef
  }
}

# Hold of the ports that the level lists in mode_hold_ports, in the
# constraints of mode_hold_sdc, read on the extraction in a session of its
# own. The slacks are kept in mode_hold_slacks by port name.
proc mode_hold {} {
  global build_dir report_dir eco_stage
  set ::mode_hold_slacks [dict create]
  if {![info exists ::mode_hold_sdc]} return
  set ::env(MODE_SDC) $::mode_hold_sdc
  set ::env(MODE_PORTS) $::mode_hold_ports
  set ::env(SLACK_FILE) $report_dir/${eco_stage}_mode_hold.txt
  exec openroad -no_init -threads $::env(THREADS) -exit flow/common/mode_hold.tcl >@ stdout 2>@ stderr
  set file [open $::env(SLACK_FILE)]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) (none|-?[0-9.]+)$} $line -> port slack]} {
      puts "Error: unparsed line in $::env(SLACK_FILE): $line"
      exit 1
    }
    if {$slack ne "none"} {
      dict set ::mode_hold_slacks $port $slack
    }
  }
  close $file
  if {![dict size $::mode_hold_slacks]} {
    puts "Error: no hold slack in $::env(SLACK_FILE)"
    exit 1
  }
}

# Ports that miss hold in the other mode, and its worst slack. The edits
# aim at the hold margin, but an input can stay short of it when its setup
# slack is small (cap_valid on final-a), so only a miss asks for a round.
proc mode_hold_state {} {
  set misses 0
  set worst ""
  dict for {port slack} $::mode_hold_slacks {
    if {$slack < 0} {
      incr misses
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $misses $worst]
}

# The functional constraints hold the test ports constant, which hides the
# scan enable's buffers from the electrical checks. Sign-off found one of
# them over its capacitance limit in shift mode (final-a). The checks run
# with the ports that the level lists in electrical_free_ports set free.
proc electrical_report {checks} {
  set ports {}
  if {[info exists ::electrical_free_ports]} {
    set ports [get_ports $::electrical_free_ports]
    unset_case_analysis $ports
  }
  tee -quiet -variable report [list report_check_types {*}$checks -violators]
  if {[llength $ports]} {
    set_case_analysis 0 $ports
  }
  return $report
}

# slack and electrical violations
proc eco_state {} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [expr {min([sta::worst_slack -min -scene fast], [sta::worst_slack -min -scene slow])}]
  set electrical [electrical_report {-max_slew -max_capacitance -max_fanout}]
  set violations [regexp -all {\(VIOLATED\)} $electrical]
  return [list $setup $hold $violations]
}

# A new buffer at x y, named with the first free index after prefix and
# driven from input. It returns the buffer and its new output net.
proc new_buffer {master prefix input x y} {
  global block
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_${index}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

# a buffer of its own for one clock pin, placed at the pin's cell
proc clock_pin_buffer {iterm prefix} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  lassign [new_buffer sg13g2_buf_8 $prefix $net $x $y] buffer buffered
  $buffered setSigType CLOCK
  $iterm disconnect
  $iterm connect $buffered
  return $buffer
}

# A driver that is too weak for its wire takes the smallest drive strength
# of its cell that brings its output transition to transition ns. One size a
# round was too little for the route stage's single-drive repair buffers,
# which drive 0.5 pF of channel wire at 3.2 ns (clean-2). A driver that
# stays slower, such as nand2_2 on 0.43 pF at 2.1 ns, or a macro output, gets
# a buffer beside its output pin, which takes its loads.
proc stronger_drive {pin prefix transition} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set sized $master
  if {![[$inst getMaster] isBlock] && [regexp {^(.*_)(\d+)$} $master -> family size]} {
    foreach next {2 4 8 16} {
      set candidate [[ord::get_db] findMaster $family$next]
      if {$next <= $size || $candidate eq "NULL"} continue
      $inst swapMaster $candidate
      set sized $family$next
      if {[get_property $pin slew_max] <= $transition} break
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $transition} {
      return [format "%s to %s, %.3f ns" $master $sized $slew]
    }
  }
  set net [$iterm getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  lassign [new_buffer sg13g2_buf_8 $prefix $net $x $y] buffer buffered
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  return "($sized) buffered beside the pin"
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

# Nets whose pins changed, or that touch a cell that is new, moved or
# resized, since pins and placed were taken. They lose their wires.
proc changed_nets {pins placed} {
  global block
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
  return $changed
}

set drc_report $report_dir/${eco_name}_drc.rpt
set route_arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 64]
set antenna_rounds 2
set round 0
set repaired 0
while 1 {
  extract_corners
  if {[info exists neighbour_script]} {
    source $neighbour_script
  }
  lassign [eco_state] setup hold violations
  lassign [mode_hold_state] mode_misses mode_hold
  puts [format "$eco_name round %d: setup %.3f ns, hold %.3f ns, %d electrical violations, %d hold misses in %s (worst %s ns)" \
    $round $setup $hold $violations $mode_misses [expr {[info exists mode_hold_sdc] ? $mode_hold_sdc : "no other mode"}] $mode_hold]
  if {($setup >= 0 && $hold >= 0 && $violations == 0 && $mode_misses == 0) || $round == $eco_rounds} break
  incr round

  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set pins [net_pins]
  remove_fillers
  global_route -start_incremental
  eco_edits
  source flow/common/fence_members.tcl

  # Only new and resized cells move. The legalizer had moved u_control/_1022_
  # one row in round 1 at 8b3cfaa, and its net, routed again, came out with
  # 2.5 times the capacitance.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "$eco_name round $round: [llength $held] cells held in place"
  global_connect

  set changed [changed_nets $pins $placed]
  puts "$eco_name round $round: [dict size $changed] nets routed again"

  # The incremental global route can legalize the whole design again, and in
  # round 2 of the ECO at 3a636b5 it did so among the fillers and had not
  # ended after an hour (DPL-0037). The fillers go in once it has ended, and
  # a net on a cell that its legalization moved loses its wires too. Without
  # -allow_congestion, overflow stops the stage.
  global_route -end_incremental -congestion_report_file $report_dir/congestion_${eco_name}.rpt
  set routed [changed_nets $pins $placed]
  puts "$eco_name round $round: [expr {[dict size $routed] - [dict size $changed]}] more nets on cells that the global route moved"
  incr repaired [dict size $routed]
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_arguments

  # antenna_repair.tcl keeps its own antenna_round, so the passes count apart
  set antenna_pass 0
  while {[check_antennas -report_file $report_dir/antenna_${eco_name}.rpt] && $antenna_pass < $antenna_rounds} {
    incr antenna_pass
    remove_fillers
    set antenna_iterations 1
    source flow/common/antenna_repair.tcl
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_arguments
  }
}
set antenna_nets [check_antennas -report_file $report_dir/antenna_${eco_name}.rpt]

set stage $eco_name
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
set metrics [open $report_dir/${eco_name}_metrics.txt w]
puts $metrics "eco_rounds $round"
puts $metrics "renamed_nets $renamed"
puts $metrics "repaired_nets $repaired"
dict for {class count} $eco_edit_counts {
  puts $metrics "edits_$class $count"
}
puts $metrics [format "setup_slow_ns %.3f" $setup]
puts $metrics [format "hold_ns %.3f" $hold]
puts $metrics "electrical_violations $violations"
puts $metrics "mode_hold_misses $mode_misses"
if {$mode_hold ne ""} {
  puts $metrics [format "mode_hold_ns %.3f" $mode_hold]
}
puts $metrics "drc $drc"
puts $metrics "antenna_nets $antenna_nets"
puts $metrics "unrouted $unrouted"
close $metrics
puts [exec cat $report_dir/${eco_name}_metrics.txt]

write_db $build_dir/$eco_stage.odb
if {$unrouted} {
  puts "Error: nets left unrouted"
  exit 1
}
