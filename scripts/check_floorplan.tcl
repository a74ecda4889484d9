source flow/common/open.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set failures 0

proc expect {condition label} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $label"
  } else {
    puts "FAIL  $label"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc find_macros {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A demonstration run spoils the database in memory, so that the check is
# seen to fail: it fills the tile with 4,000 extra cells of 58 um2.
if {[info exists ::env(CHECK_DEMO)]} {
  set master [[ord::get_db] findMaster sg13g2_decap_8]
  set core [$block getCoreArea]
  for {set i 0} {$i < 4000} {incr i} {
    set inst [odb::dbInst_create $block $master demo_$i]
    $inst setLocation [expr {[$core xMin] + ($i % 60) * 10000}] [expr {[$core yMin] + ($i / 60) * 3780}]
    $inst setPlacementStatus PLACED
  }
}

# utilization, counted as sign-off counts it: cells and macros over the core,
# fill and decap aside. Placement sits below the target by what the clock tree
# and hold repair will add, so the band reaches 6 points under it.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {100.0 * $target_utilization}]
expect {$utilization >= $target - 6.0 && $utilization <= $target + 1.0} \
  "utilization [format %.1f $utilization]% within [format %.0f [expr {$target - 6}]] to [format %.0f [expr {$target + 1}]]% at placement"

# aspect ratio
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$level eq "tile"} {
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  expect {$aspect <= $max_aspect} "aspect [format %.3f $aspect] at most $max_aspect"
} else {
  set aspect [expr {$die_width / $die_height}]
  expect {abs($aspect - $die_aspect) <= 0.01} "aspect [format %.3f $aspect] is 3:2"
}

# pin sides
proc side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$die yMax] - 1000} { return north }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$x <= [$die xMin] + 1000} { return west }
  return east
}
if {$level eq "tile"} {
  set sides {north {bki_* bb_* rb_* pv_* ctl_* clk rst_n scan_en scan_in*} south {bkq_* scan_out*}}
} else {
  set sides {west {cap_* coef_*} north {s_axi_* clk cfg_clk rst_n scan_*}}
}
set misplaced {}
set placed 0
foreach {edge patterns} $sides {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr placed
        if {[side $bterm] ne $edge} {
          lappend misplaced [$bterm getName]
        }
        break
      }
    }
  }
}
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signals
  }
}
expect {![llength $misplaced] && $placed == $signals} "all $signals signal pins on their edges[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"

# routing and supply layers
set top_layer [lindex $routing_layers end]
expect {$top_layer eq "Metal5"} "signals route up to $top_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$level eq "tile"} {
  expect {[lindex [lsort $supply_layers] end] eq "Metal5" && "TopMetal1" ni $supply_layers} "tile grid on [join $supply_layers {, }]"
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $pin_layers] eq "Metal5"} "supply pins on [lsort -unique $pin_layers]"
} else {
  expect {"Metal5" in $supply_layers && "TopMetal1" in $supply_layers && "TopMetal2" in $supply_layers} "top grid on [join $supply_layers {, }]"
}

# scan chains, walked from each scan_in port to a scan_out port through
# scan inputs, lockup latches, tile chains and the buffers that repair added
proc next_on_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 20 && [llength $frontier]} {incr depth} {
    set buffered {}
    foreach net $frontier {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list end $net]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          return [list flop [[$inst findITerm Q] getNet]]
        } elseif {$pin eq "D" && [string match sg13g2_dllrq* $cell]} {
          return [list latch [[$inst findITerm Q] getNet]]
        } elseif {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
          return [list block [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]]
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $cell]} {
          lappend buffered [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $buffered
  }
  return [list none NULL]
}

set chains 0
set visited 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  for {set steps 0} {$steps < 100000} {incr steps} {
    lassign [next_on_chain $net] kind net
    if {$kind eq "flop"} {
      incr visited
    } elseif {$kind eq "end"} {
      incr chains
      break
    } elseif {$kind eq "none" || $net eq "NULL"} {
      break
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
expect {$chains == $scan_chains} "$chains scan chains of $scan_chains reach a scan_out port"
expect {$visited == $scan_flops} "$visited of $scan_flops scan flops on the chains"

# macros and channels at the top
if {$level eq "top"} {
  proc box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  for {set tile 0} {$tile < 6} {incr tile} {
    set tile_inst [find_macros u_tile_$tile]
    set bank_i [find_macros u_bank_i_$tile*]
    set bank_q [find_macros u_bank_q_$tile*]
    lassign [box $tile_inst] tx0 ty0 tx1 ty1
    lassign [box $bank_i] ix0 iy0 ix1 iy1
    lassign [box $bank_q] qx0 qy0 qx1 qy1
    expect {[$tile_inst getOrient] eq "R0" && [$bank_i getOrient] eq "R0" && [$bank_q getOrient] eq "MX"} \
      "u_tile_$tile R0, its I bank R0 and its Q bank MX"
    expect {abs($iy0 - $ty1 - $bank_channel_i) < 0.5 && abs($ty0 - $qy1 - $bank_channel_q) < 0.5} \
      "u_tile_$tile bank channels [format %.2f [expr {$iy0 - $ty1}]] and [format %.2f [expr {$ty0 - $qy1}]] um"
    expect {abs(($ix0 + $ix1) - ($tx0 + $tx1)) < 1.0 && abs(($qx0 + $qx1) - ($tx0 + $tx1)) < 1.0} \
      "u_tile_$tile banks centered on the tile"
    if {$tile % 3 < 2} {
      lassign [box [find_macros u_tile_[expr {$tile + 1}]]] nx0
      set channel [expr {$nx0 - $tx1}]
      expect {abs($channel - $tile_channel) < 0.5 && $channel <= 40.0} "channel u_tile_$tile to u_tile_[expr {$tile + 1}] [format %.2f $channel] um"
    }
  }
  lassign [box [find_macros u_bank_q_0*]] q0x0 q0y0
  lassign [box [find_macros u_bank_i_3*]] i3x0 i3y0 i3x1 i3y1
  expect {abs($q0y0 - $i3y1 - $bank_gap) < 0.5} "banks back to back [format %.2f [expr {$q0y0 - $i3y1}]] um apart"
  foreach capture [find_macros u_cap_*] {
    lassign [box $capture] cx0 cy0
    expect {[$capture getOrient] eq "MX" && $cy0 - [um [$core yMin]] < 1.0} "[$capture getName] MX in the south-west corner"
  }

  # no cell in a plain channel: between the tiles of a row, and between the
  # banks back to back
  set channels {}
  foreach row {0 3} {
    for {set tile $row} {$tile < $row + 2} {incr tile} {
      lassign [box [find_macros u_tile_$tile]] x0 y0 x1 y1
      lassign [box [find_macros u_tile_[expr {$tile + 1}]]] nx0
      lappend channels [list $x1 $y0 $nx0 $y1]
    }
  }
  for {set tile 0} {$tile < 3} {incr tile} {
    lassign [box [find_macros u_bank_q_$tile*]] qx0 qy0 qx1 qy1
    lassign [box [find_macros u_bank_i_[expr {$tile + 3}]*]] ix0 iy0 ix1 iy1
    lappend channels [list $qx0 $iy1 $qx1 $qy0]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] x0 y0 x1 y1
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
        incr intruders
      }
    }
  }
  expect {$intruders == 0} "$intruders cells in the plain channels"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
