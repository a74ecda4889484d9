# Flat timing of the top with the six tiles' own netlists and parasitics in
# place of their views, run in sta from the project's root
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set tile_dir build/brookite_tile
set top_dir build/brookite_dpd
set report_dir build/flat
file mkdir $report_dir

foreach file [list $tile_dir/6_final.v $top_dir/6_final.v $tile_dir/6_final_slow.spef $tile_dir/6_final_fast.spef $top_dir/6_final_slow.spef $top_dir/6_final_fast.spef] {
  if {![file exists $file]} {
    puts "Error: $file is missing"
    exit 1
  }
}

# Both corners as scenes of one mode. Each scene names its Liberty files
# and one parasitics set that holds the top's SPEF and the six tiles' SPEF
# under their instance paths. Read by file name alone, the top's and a
# tile's SPEF share a base name and the later one replaces the earlier, so
# each set is named.
set libraries [dict create slow {} fast {}]
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  set files [list $platform_dir/lib/sg13g2_stdcell_$suffix.lib]
  foreach sram $srams {
    lappend files $sram_dir/lib/${sram}_$sram_suffix.lib
  }
  foreach file $files {
    read_liberty $file
  }
  dict set libraries $corner $files
}

# both netlists, the tile as a module of the top
read_verilog $tile_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design brookite_dpd

set ::clock_tree_built 1
read_sdc constraints/brookite_dpd.func.sdc

# FLAT_TILES sets how many tiles get their SPEF; fewer than six must fail
# the annotation check below (make flat-timing-demo).
set spef_tiles 6
if {[info exists ::env(FLAT_TILES)]} {
  set spef_tiles $::env(FLAT_TILES)
}
foreach corner {slow fast} {
  read_spef -name flat_$corner $top_dir/6_final_$corner.spef
  for {set tile 0} {$tile < $spef_tiles} {incr tile} {
    read_spef -name flat_$corner -path u_tile_$tile $tile_dir/6_final_$corner.spef
  }
  define_scene $corner -mode default -liberty [dict get $libraries $corner] -spef flat_$corner
}

# Every driver whose net reaches another pin must be annotated at both
# corners. Drivers with nothing on their net (unused inputs, the tree's
# dummy loads) have no wire to annotate and are left out.
proc unannotated_drivers {name} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $name -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line]} {
      set section full
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {$section eq "partial"} {
        lappend missing $driver
        continue
      }
      if {$section ne "full"} {
        puts "Error: unannotated driver $driver outside a section of the report"
        exit 1
      }
      # a top port's net carries the port's name
      set object [get_pins -quiet $driver]
      if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
      } else {
        set object [get_ports -quiet $driver]
        set net [get_nets -quiet $driver]
      }
      # an unconnected output pin reads back as the net NULL
      if {[llength $object]} {
        if {![llength $net] || $net eq "NULL"} continue
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$others <= 0} continue
      }
      lappend missing $driver
    } elseif {[string trim $line] ne "" && ![regexp {^  \S} $line]} {
      puts "Error: unread line in the annotation report: $line"
      exit 1
    }
  }
  if {$section eq ""} {
    puts "Error: no annotation summary for $name"
    exit 1
  }
  return $missing
}
foreach corner {slow fast} {
  set missing [unannotated_drivers flat_$corner]
  if {[llength $missing]} {
    puts "Error: [llength $missing] drivers without parasitics at the $corner corner, first [lrange $missing 0 4]"
    exit 1
  }
  puts "parasitics at the $corner corner: every driver with a load annotated"
}
set_propagated_clock [all_clocks]

# no exception may touch the stall and broadcast paths
write_sdc -no_timestamp $report_dir/flat.sdc
set file [open $report_dir/flat.sdc]
set sdc [read $file]
close $file
set multicycles [regexp -all {set_multicycle_path} $sdc]

set report $report_dir/flat_timing.txt
file delete $report
proc note {line} {
  global report
  set file [open $report a]
  puts $file $line
  close $file
  puts $line
}

note "multicycle exceptions [expr {$multicycles}]"
note "worst setup slow [format %.3f [sta::worst_slack -max -scene slow]] ns"
note "total negative setup slow [format %.3f [sta::total_negative_slack -max -scene slow]] ns"
note "worst hold fast [format %.3f [sta::worst_slack -min -scene fast]] ns"
note "worst hold slow [format %.3f [sta::worst_slack -min -scene slow]] ns"

# named paths: the stall copies into every tile, and the broadcast, rotation
# and pivot buses across the tile edges
set failed [expr {$multicycles > 0}]
foreach {name pins} {
  stall {u_tile_*/ctl_stall}
  basis_broadcast {u_tile_*/bb_valid u_tile_*/bb_first u_tile_*/bb_data[*]}
  rotation_broadcast {u_tile_*/rb_valid u_tile_*/rb_data[*]}
  pivot_return {u_tile_*/pv_valid u_tile_*/pv_data[*]}
} {
  set through [get_pins $pins]
  if {![llength $through]} {
    puts "Error: $pins matches nothing"
    exit 1
  }
  foreach {check delay scene} {setup max slow hold min fast} {
    set paths [find_timing_paths -through $through -path_delay $delay -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
      puts "Error: no $check path through $name"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    note [format "%-20s %-5s %-4s %7.3f ns  %s -> %s" $name $check $scene $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0.0} {
      set failed 1
    }
  }
  report_checks -through $through -path_delay max -scenes slow -format full_clock_expanded -digits 3 >> $report_dir/flat_paths.txt
}

note "result [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
  exit 1
}
