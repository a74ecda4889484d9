# Edits of the mend stage, the last ECO on the routed database of 5_eco,
# run by flow/common/eco.tcl as the stage 5_mend. It keeps the procs of the
# ECO stage and adds the edits for the misses that sign-off read on the
# final database of clean-3 (top-whole-6) and the flow's own checks:
#
# - hold into the bank SRAMs' address and data pins, -0.296 ns at the fast
#   corner and -0.218 ns at the slow one into u_bank_i_1 B_ADDR[2], where
#   the ECO stage's round 1 had put a strong buffer on the address path; the
#   ECO stage repairs the hold of ports only;
# - u_bank_i_5 A_DOUT[20] at 64.85 fF against the SRAM's 64 fF at the slow
#   corner, where the flow read 64.5 fF and no violation;
# - 150.46 ps of clock slew at u_bank_interface_q_5/read_issued at the
#   typical corner, against 150 ps, a pin that the flow read at 190 ps at the
#   slow corner, under the ECO stage's 200 ps;
# - one setup endpoint at -0.005 ns, u_boundary/step[10] into
#   u_boundary/u_multiplier_2/high_low[16], behind single-drive gates.
source flow/top/eco.tcl
set eco_rounds 2

proc stamp {what} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $what"
}

# The flow reads clock slew at the slow corner, and sign-off at each one
# against 150 ps. The pin at 190 ps slow read 150.46 ps typical, so pins
# over 160 ps slow get a buffer (three on the final database of clean-3).
set clock_pin_slew 0.16

# A macro output whose load comes within macro_cap_share of its Liberty
# limit at the slow corner gets a buffer beside the pin: the flow's
# extraction read 0.3 fF less than sign-off's on A_DOUT[20].
set macro_cap_share 0.9
proc macro_capacitance_limit {} {
  global macro_libs
  set limit ""
  foreach lib [dict get $macro_libs slow] {
    if {![string match */RM_IHPSG13_* $lib]} continue
    set file [open $lib]
    foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} [read $file]] {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
    close $file
  }
  if {$limit eq ""} {
    puts "Error: no max_capacitance in the SRAMs' slow views"
    exit 1
  }
  return $limit
}
proc macro_capacitance {} {
  global block macro_cap_share
  set limit [macro_capacitance_limit]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [report_pin [$iterm getName]]
      tee -quiet -variable report [list report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]]
      if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $report -> low range high]} {
        puts "Error: no total capacitance for [$iterm getName]"
        exit 1
      }
      set load [expr {$high eq "" ? $low : $high}]
      if {$load < $macro_cap_share * $limit} continue
      puts [format "macro capacitance: %s %.4f pF against %.4f pF, %s" [$iterm getName] $load $limit \
        [stronger_drive $pin macro_capacitance_buffer 0.0]]
      incr count
    }
  }
  puts "macro capacitance: $count pins buffered"
  return $count
}

# Hold of the SRAM and register inputs. The ECO stage's round 1 put a
# buf_8 on u_bank_select/_074_ for setup, and the address path into
# u_bank_i_1 B_ADDR[2] came out 0.5 ns shorter; its hold repair covers the
# ports alone. An endpoint short of the hold margin at either corner gets
# delay cells in front of its pin, one at a time, while its setup slack at
# the slow corner stays above the setup margin.
set hold_delay_cell sg13g2_dlygate4sd3_1
set hold_cell_limit 4
set hold_path_count 5000
proc endpoint_slack {pin delay scenes} {
  set slack ""
  foreach scene $scenes {
    foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene] {
      set value [get_property $path slack]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  if {$slack eq ""} {
    puts "Error: no $delay path to [get_full_name $pin]"
    exit 1
  }
  return $slack
}
proc endpoint_hold_cells {} {
  global hold_margin setup_margin hold_delay_cell hold_cell_limit hold_path_count
  set endpoints {}
  foreach scene {slow fast} {
    foreach group {clk cfg_clk} {
      foreach path [find_timing_paths -path_delay min -scenes $scene -path_group $group \
                      -group_path_count $hold_path_count -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        # ports have the edits of the ECO stage
        if {[sta::sta_to_db_pin $pin] eq "NULL"} continue
        set name [get_full_name $pin]
        if {$name ni $endpoints} {
          lappend endpoints $name
        }
      }
    }
  }
  set count 0
  foreach name $endpoints {
    set pin [report_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    set hold [endpoint_slack $pin min {slow fast}]
    set start $hold
    set cells 0
    while {$hold < $hold_margin && $cells < $hold_cell_limit} {
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lassign [new_buffer $hold_delay_cell endpoint_hold $net $x $y] cell delayed
      $iterm disconnect
      $iterm connect $delayed
      if {[endpoint_slack $pin max slow] < $setup_margin} {
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $delayed
        break
      }
      incr cells
      incr count
      set hold [endpoint_slack $pin min {slow fast}]
    }
    puts [format "endpoint hold: %s from %.3f to %.3f ns, %d cells, setup %.3f ns" \
      $name $start $hold $cells [endpoint_slack $pin max slow]]
  }
  puts "endpoint hold: [llength $endpoints] endpoints, $count cells"
  return $count
}

# Setup misses at the slow corner. On each path under setup_size_slack, a
# single-drive gate whose output transition is over setup_size_transition
# takes drive 2. The path of -0.005 ns ran through o21ai_1, xnor2_1 and
# xor2_1 gates at 0.16 to 0.26 ns, which the library has in drive 1 alone,
# and from a scan flop and a nor3_2 into buf_16 and buf_8 loads. A slow
# output that cannot be sized up gives the buffer that the path enters next
# the next smaller size, so that it drives less. An edit that does
# not raise the endpoint's slack is taken back.
set setup_size_slack 0.02
set setup_size_transition 0.15
proc setup_swap {inst master endpoint} {
  set before [endpoint_slack $endpoint max slow]
  set old [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set after [endpoint_slack $endpoint max slow]
  if {$after <= $before} {
    $inst swapMaster $old
    return 0
  }
  puts [format "setup sizes: %s %s to %s, %.3f to %.3f ns at %s" [$inst getName] [$old getName] $master \
    $before $after [get_full_name $endpoint]]
  return 1
}
# Path objects do not outlive the next timing query, so the candidates are
# taken by name from all paths before any edit.
proc setup_sizes {} {
  global setup_size_slack setup_size_transition
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -path_group clk \
                  -group_path_count 500 -slack_max $setup_size_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    for {set index 0} {$index < [llength $points] - 1} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
      if {[get_property $pin slew_max] <= $setup_size_transition} continue
      set next [get_property [lindex $points [expr {$index + 1}]] pin]
      lappend candidates [list [get_full_name $pin] [get_full_name $next] $endpoint]
    }
  }
  set smaller [dict create 16 8 8 4 4 2]
  set sized {}
  foreach candidate $candidates {
    lassign $candidate name next_name endpoint_name
    set endpoint [report_pin $endpoint_name]
    set iterm [sta::sta_to_db_pin [report_pin $name]]
    set next [sta::sta_to_db_pin [report_pin $next_name]]
    if {$iterm eq "NULL" || $next eq "NULL"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst in $sized} continue
    if {![[$inst getMaster] isSequential] && [regexp {^(sg13g2_.*_)1$} $master -> family] &&
        [[ord::get_db] findMaster ${family}2] ne "NULL"} {
      if {[setup_swap $inst ${family}2 $endpoint]} {
        lappend sized $inst
      }
      continue
    }
    # the buffer that the path enters next
    set load [$next getInst]
    if {$load in $sized || ![regexp {^sg13g2_buf_(\d+)$} [[$load getMaster] getName] -> size]} continue
    if {![dict exists $smaller $size]} continue
    if {[setup_swap $load sg13g2_buf_[dict get $smaller $size] $endpoint]} {
      lappend sized $load
    }
  }
  puts "setup sizes: [llength $sized] cells"
  return [llength $sized]
}

# Insertion delay. Every clock pin over the 5.1 ns limit on the final
# database of clean-3 (30 registers and the SRAMs of u_bank_i_1 and
# u_bank_i_2, up to 5.33 ns slow) hangs below clkbuf_4_11_0_clk_regs. The
# tree builder placed that buffer 420 um south of its driver and of three of
# its four loads, below the bank rows, so that its wire to
# clkbuf_6_47_0_clk_regs, north of u_tile_0, ran 1,720 um and arrived with
# 0.82 ns of transition. A buffer named in clock_moves moves to the median
# of its pins. With clkbuf_4_11_0_clk_regs named (2,250 um of wire less),
# the stage's round 1 read u_bank_i_2 at 5.20 ns, still over the limit, and
# a hold miss of -0.213 ns that needed a second round (run clean-3-mend-move,
# stopped in that round). The list is empty, and the miss stays open.
# clkbuf_8_188__f_clk_regs would gain more from a move, but its 1,240 um
# input wire would then load clkbuf_6_47_0_clk_regs, ahead of the SRAMs.
set clock_moves {}
set macro_halo 10.0
proc clock_buffer_moves {} {
  global block clock_moves macro_halo
  set halo [ord::microns_to_dbu $macro_halo]
  set count 0
  foreach name $clock_moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "Error: no clock buffer $name"
      exit 1
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set points [list [lrange [[[$input getNet] getFirstOutput] getAvgXY] 1 2]]
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm ne $output && [$iterm isInputSignal]} {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set middle [expr {([llength $points] - 1) / 2}]
    set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle]
    set y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock]} continue
      set box [$other getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        puts "Error: the median of $name's pins lies on [$other getName]"
        exit 1
      }
    }
    lassign [$input getAvgXY] found from_x from_y
    set before 0
    set after 0
    foreach point $points {
      lassign $point px py
      incr before [expr {abs($px - $from_x) + abs($py - $from_y)}]
      incr after [expr {abs($px - $x) + abs($py - $y)}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "clock moves: %s to %.1f %.1f um, pin distances %.0f to %.0f um" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $before] [ord::dbu_to_microns $after]]
    incr count
  }
  return $count
}

# The ECO stage's slow-driver search is left out: its buffers shorten paths,
# as on u_bank_select/_074_, and this stage has no round after its last to
# repair the hold that they take. Round 1 moves any clock buffer listed and
# mends the electrical and setup misses.
# Hold is read on a tree whose wires are extracted, so its delay cells come
# in the round after a move.
proc eco_edits {} {
  stamp "edits of round $::round"
  set moved 0
  if {$::round == 1} {
    set moved [clock_buffer_moves]
    dict incr ::eco_edit_counts clock $moved
  }
  dict incr ::eco_edit_counts setup [setup_sizes]
  dict incr ::eco_edit_counts electrical [capacitance_leftovers]
  dict incr ::eco_edit_counts electrical [macro_capacitance]
  dict incr ::eco_edit_counts electrical [fanout_splits]
  dict incr ::eco_edit_counts electrical [slew_repeaters]
  dict incr ::eco_edit_counts electrical [clock_pin_buffers]
  dict incr ::eco_edit_counts antenna [clock_antenna_buffers]
  if {!$moved} {
    dict incr ::eco_edit_counts hold [endpoint_hold_cells]
  }
  dict incr ::eco_edit_counts hold [port_hold_cells]
  dict incr ::eco_edit_counts hold [input_hold_cells]
  dict incr ::eco_edit_counts hold [mode_hold_cells]
  stamp "edits of round $::round done"
}
