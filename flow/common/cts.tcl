source flow/common/open.tcl
source flow/common/views.tcl
read_db $build_dir/3_place.odb
source flow/common/constraints.tcl
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]

# The functional constraints hold the scan enable constant, so placement's
# repair left it as one net to every scan flop. It switches in shift mode,
# so it gets its buffer tree with the case analysis lifted.
foreach name $case_analysis_ports {
  unset_case_analysis [get_ports $name]
}
estimate_parasitics -placement
repair_design -match_cell_footprint
source flow/common/fence_members.tcl
detailed_placement
source flow/common/constraints.tcl

# The tree builder would give the SRAM clock pins a macro tree of their own,
# balanced only coarsely against the registers. They leave their net while
# the tree is built and join a leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tree_sram_masters} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "[llength $sram_clocks] SRAM clock pins held out of the tree"

# The kit's fanout limit of 8 binds the tree too, at the leaves and along
# the trunk.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance \
  -buf_list $tree_buffers \
  -root_buf $tree_root_buffer \
  -repair_clock_nets

# The builder can leave a tree buffer with more than 8 loads. Its loads are
# split by position into groups of at most 8. Where the net above has room,
# each further group gets a copy of the buffer beside it, so no stage is
# added. Otherwise new buffers of the same size go in below it, one stage
# more for every load.
set cloned_nets 0
set split_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {![regexp {^(clkbuf|delaybuf)_} [$source getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -integer -index 0 $loads]
  set input [[$source findITerm A] getNet]
  set input_loads 0
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} {
      incr input_loads
    }
  }
  set clone [expr {$input_loads + $groups - 1 <= 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set count [llength $members]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {$clone && $group == 0} {
      $source setLocation $x $y
    } elseif {$clone} {
      set copy [odb::dbInst_create $block [$source getMaster] clkclone_${cloned_nets}_$group]
      set copy_net [odb::dbNet_create $block clkclone_${cloned_nets}_${group}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    } else {
      set pins [lmap member $members {
        set iterm [lindex $member 2]
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell [[$source getMaster] getName] -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clksplit_${split_nets}_$group -net_name clksplit_${split_nets}_$group
    }
  }
  if {$clone} {
    incr cloned_nets
  } else {
    incr split_nets
  }
}
puts "tree nets over the fanout limit: $cloned_nets shared out among copies, $split_nets split a stage lower"

# The builder puts the root buffer at the centre of the sinks, and the
# port's weak driver then has the long wire to it. Each buffer on a clock
# port's net, the root or one that placement's repair put there, moves beside
# the port and leaves its fence, so that it drives that wire itself. The top's
# clk port buffer stood 2.3 mm inside the die and the port stage took 0.75 ns
# (top-final-1).
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  set x [[$port getBBox] xCenter]
  set y [[$port getBBox] yCenter]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $row_height)}]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $inst setLocation $x $y
      puts "[$inst getName] moved beside port [$port getName]"
    }
  }
}

# Each SRAM gets a clock buffer of its own beside its clock pins. Until
# arrivals can be read, the buffer hangs on the nearest tree net with room
# under the fanout limit.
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

set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  if {![info exists candidates]} {
    set sram_root $root
    set candidates [tree_nets $root]
  }
  set inst [$iterm getInst]
  set name [string map {/ _} [$inst getName]]_clock
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
      lassign [lindex $candidates $index] net net_x net_y loads
      if {$loads >= 8} continue
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      puts "Error: no tree net has room for the clock buffer of [$inst getName]"
      exit 1
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set buffered [odb::dbNet_create $block $name]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect [lindex $candidates $best 0]
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lset candidates $best 3 [expr {[lindex $candidates $best 3] + 1}]
    lappend sram_buffers $buffer
  }
  $iterm connect [[$buffer findITerm X] getNet]
}

# Port budgets count from the mean register arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

source flow/common/wire_corners.tcl
estimate_parasitics -placement

# a level's own edits of the built tree
if {[info exists after_tree]} {
  source $after_tree
}

source flow/common/clock_balance.tcl

source flow/common/fence_members.tcl
detailed_placement
estimate_parasitics -placement
set stage cts_tree
source flow/common/report_stage.tcl

# the neighbours' clocks, where a level times its ports against them
if {[info exists neighbour_script]} {
  source $neighbour_script
}

# setup, sizing before buffering, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set parasitics -placement
set repair_margin $setup_margin
source flow/common/rebuffer_chains.tcl
repair_timing -hold -hold_margin $hold_margin

source flow/common/fence_members.tcl
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement_cts.rpt} message]} {
  puts "Error: $message"
  exit 1
}
global_connect
source flow/common/check_supplies.tcl

estimate_parasitics -placement
set stage cts
source flow/common/report_stage.tcl

write_db $build_dir/4_cts.odb
