set eco_rounds 1
set eco_edits_first 1
set eco_repair 0

source flow/top/neighbours.tcl

# A rebuffer that is the only load of another rebuffer of at least its own
# drive shields no load and only adds delay. The closing ECO's second round
# strung 15 of them in front of u_boundary/u_multiplier_1, and that path
# missed setup by 0.219 ns (top-closure-1). Each such buffer is removed and
# its loads join its input. A larger buffer after a smaller one stays, since
# it drives what the smaller one could not.
proc rebuffer_runs {} {
  global block
  set runs {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match *rebuffer* [[$driver getInst] getName]]} continue
    regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
    regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> driver_drive
    if {$drive > $driver_drive} continue
    if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
    lappend runs $inst
  }
  foreach inst $runs {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "rebuffer runs: [llength $runs] buffers removed"
}

# The closing ECO's hold repair read five coef_data outputs as met on its
# placement estimates, which put the register tree 1.5 ns late, and after
# routing they missed the neighbours' hold by up to 0.305 ns (top-closure-1).
# Here the outputs are timed on the extraction alone. An output short of
# hold at either corner gets delay cells ahead of its port buffer, one at a
# time, while its setup slack stays above the setup margin.
set port_delay_cell sg13g2_dlygate4sd3_1
set port_delay_limit 4
proc port_slack {port delay scene} {
  set paths [find_timing_paths -to $port -path_delay $delay -scenes $scene]
  if {![llength $paths]} {
    puts "Error: no $delay path to [get_full_name $port] at $scene"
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
proc port_hold_cells {} {
  global block port_delay_cell port_delay_limit setup_margin
  set count 0
  foreach port [get_ports {cap_ready coef_valid coef_index[*] coef_data[*]}] {
    set name [get_full_name $port]
    set hold [port_hold_slack $port]
    if {$hold >= 0} continue
    set setup [port_slack $port max slow]
    set buffer [[[[$block findBTerm $name] getNet] getFirstOutput] getInst]
    set cells 0
    while {$hold < 0 && $cells < $port_delay_limit} {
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
        break
      }
      incr cells
      incr count
      set hold [port_hold_slack $port]
      set setup [port_slack $port max slow]
    }
    puts [format "port hold: %s %d cells, hold %.3f ns, setup %.3f ns" $name $cells $hold $setup]
  }
  puts "port hold: $count cells"
}

# The two cells in front of u_boundary/u_multiplier_1 on the worst paths are
# single-drive gates (o21ai_1) that drive a 0.06 to 0.08 pF wire into the
# multiplier, with a 0.9 to 1.2 ns output transition (top-closure-1). A
# gate on a path short of the setup margin whose output transition is above
# slow_transition takes the next drive strength of its cell, or else a buffer
# beside its output, which then drives the wire.
set slow_transition 0.5
set slow_path_count 200
proc slow_drivers {} {
  global setup_margin slow_transition slow_path_count
  set paths [find_timing_paths -path_delay max -scenes slow -path_group clk \
    -group_path_count $slow_path_count -slack_max $setup_margin]
  set drivers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
      if {[get_property $pin slew_max] <= $slow_transition} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm in $drivers} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      lappend drivers $iterm
    }
  }
  foreach iterm $drivers {
    puts "slow drivers: [$iterm getName] [stronger_drive $iterm slow_driver_buffer]"
  }
  puts "slow drivers: [llength $drivers] gates"
}

proc eco_edits {} {
  neighbour_clocks
  rebuffer_runs
  slow_drivers
  port_hold_cells
}
