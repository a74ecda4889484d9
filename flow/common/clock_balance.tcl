# The tree builder balances only the registers. SRAM clock pins, hardened
# blocks and every clock beside clk are brought to the registers' mean
# arrival at the slow corner here, by buffers sized from measured arrivals.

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
