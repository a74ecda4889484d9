source flow/common/open.tcl
set view $::env(VIEW)
set source $::env(ABSTRACT_SOURCE)
set view_dir $build_dir/views
file mkdir $view_dir

# Each view is written in a session of its own. With several corners loaded
# the fast view takes the slow clock-to-output and hides hold at the top.
if {$view eq "lef"} {
  read_db $build_dir/$source.odb
  set lef_file $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The abstract carries no antenna figures, so the top's check would not see
  # the gates behind the tile's pins. Each pin gets the gate and diffusion
  # area of its net inside the tile. The cell areas are read from the cell
  # LEF, because odb's Tcl interface does not return them.
  set cell_areas [dict create]
  set file [open $cell_lef]
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      dict set cell_areas $master {}
    }
    regexp {^  PIN (\S+)} $line -> pin
    if {[regexp {^\s+ANTENNAMODEL (\S+)} $line -> model] && $model ne "OXIDE1"} {
      puts "Error: antenna model $model of $master/$pin in $cell_lef"
      exit 1
    }
    if {![regexp {^\s+ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} continue
    if {![string is double -strict $area]} {
      puts "Error: $master/$pin has antenna area $area in $cell_lef"
      exit 1
    }
    if {[dict exists $cell_areas $master $pin $kind]} {
      set area [expr {max($area, [dict get $cell_areas $master $pin $kind])}]
    }
    dict set cell_areas $master $pin $kind $area
  }
  close $file

  # A diffusion protects the pin's layer only when the tile joins it there.
  # Where the net climbs above the pin's layer, the top's wire on that
  # layer stands on the top's gates alone while it is etched, so the
  # diffusion area is left out. An unrouted net is taken as climbing.
  proc joined_below_pin {bterm net} {
    set pin_level 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $pin_level} {
        return 0
      }
    }
    return 1
  }

  # gate and diffusion area behind each pin
  set pin_lines [dict create]
  set climbing 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set areas [dict create GATE 0.0 DIFF 0.0]
    set joined [joined_below_pin $bterm $net]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![dict exists $cell_areas $master]} {
        puts "Error: $master on net [$net getName] is not in $cell_lef"
        exit 1
      }
      set pin [[$iterm getMTerm] getName]
      foreach kind {GATE DIFF} {
        if {[dict exists $cell_areas $master $pin $kind]} {
          dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_areas $master $pin $kind]}]
        }
      }
    }
    if {!$joined && [dict get $areas DIFF] > 0} {
      dict set areas DIFF 0.0
      incr climbing
    }
    set lines {}
    foreach kind {GATE DIFF} {
      if {[dict get $areas $kind] > 0} {
        lappend lines [format "    ANTENNA%sAREA %.4f ;" $kind [dict get $areas $kind]]
      }
    }
    dict set pin_lines [$bterm getName] $lines
  }

  # figures after each pin's USE statement
  set file [open $lef_file]
  set abstract [split [read $file] \n]
  close $file
  set lef {}
  set pin ""
  set written 0
  foreach line $abstract {
    lappend lef $line
    regexp {^  PIN (\S+)} $line -> pin
    if {[string match "    USE *" $line] && [dict exists $pin_lines $pin]} {
      lappend lef {*}[dict get $pin_lines $pin]
      incr written
    }
  }
  if {$written != [dict size $pin_lines]} {
    puts "Error: $written of [dict size $pin_lines] signal pins found in $lef_file"
    exit 1
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $lef \n]
  close $file
  puts "antenna figures on $written pins, no diffusion on $climbing that climb above their layer"
  exit
}
read_liberty [dict get $cell_libs $view]
read_db $build_dir/$source.odb
source $platform_dir/setRC.tcl

# The model takes the clock alone. Drivers would be counted into every arc,
# and the top applies its own derates and uncertainty to the model, so the
# mode constraints are left out here.
create_clock -name clk -period 8.695 [get_ports clk]

# The routed tile gives its extracted wires and its tree, whose latency the
# model carries to the top. The placed tile has neither, so its model is an
# estimate with an ideal clock.
if {$source eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final_$view.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
