source flow/common/open.tcl

# netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
source flow/common/views.tcl
read_verilog $build_dir/1_synth.v
link_design $design
source flow/common/constraints.tcl

# ABC buffers only shape the netlist for its own delay model, and repair
# rebuffers after placement.
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
proc size {master} {
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [size [$db findMaster brookite_tile]] tile_width tile_height
lassign [size [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]] bank_width bank_height
lassign [size [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]] capture_width capture_height

# core size, with the macros counted in the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [size [$inst getMaster]] width height
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set flops [llength [get_cells -filter "ref_name =~ sg13g2_dfrbp*"]]
set final_cell_area [expr {($cell_area + $flops * $scan_growth_per_flop) * (1.0 + $repair_growth)}]
set core_target [expr {($final_cell_area + $macro_area) / $target_utilization}]

# A 3:2 die whose core, inside the margin, has the target area.
set m $core_margin
set a [expr {1.0 / $die_aspect}]
set b [expr {-2.0 * $m * (1.0 + $a)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set site_width 0.48
set row_height 3.78
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_width / $die_aspect / $row_height) * $row_height}]
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$die_width - $m}]
set core_y1 [expr {$die_height - $m}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The kit's tracks miss the cell grid, so Metal1 to Metal5 follow the site
# width and the row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Tile array, flush with the east edge of the core. Each row holds three
# tiles, each between its I bank (north, pin edge south) and its Q bank
# (south, mirrored, pin edge north). The rows stand with their banks back to
# back.
set row_height_array [expr {2 * $bank_height + $bank_channel_i + $bank_channel_q + $tile_height}]
set array_width [expr {3 * $tile_width + 2 * $tile_channel}]
set array_height [expr {2 * $row_height_array + $bank_gap}]
set array_x0 [expr {floor(($core_x1 - $array_width) / $site_width) * $site_width}]
set array_y0 [expr {$core_y0 + floor(($core_y1 - $core_y0 - $array_height) / 2.0 / $row_height) * $row_height}]
if {$array_height > $core_y1 - $core_y0} {
  puts "Error: the tile array ([format %.1f $array_height] um) is taller than the core"
  exit 1
}

proc place {pattern x y orientation} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    puts "Error: $pattern matches [llength $found] instances"
    exit 1
  }
  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation -exact
  [$block findInst [lindex $found 0]] setPlacementStatus FIRM
}

set bank_channels [dict create]
for {set row 0} {$row < 2} {incr row} {
  set row_top [expr {$array_y0 + $array_height - $row * ($row_height_array + $bank_gap)}]
  set bank_i_y [expr {$row_top - $bank_height}]
  set tile_y [expr {$bank_i_y - $bank_channel_i - $tile_height}]
  set bank_q_y [expr {$tile_y - $bank_channel_q - $bank_height}]
  for {set column 0} {$column < 3} {incr column} {
    set tile [expr {3 * $row + $column}]
    set tile_x [expr {$array_x0 + $column * ($tile_width + $tile_channel)}]
    set bank_x [expr {$tile_x + round(($tile_width - $bank_width) / 2.0 / 0.005) * 0.005}]
    place u_tile_$tile $tile_x $tile_y R0
    place u_bank_i_$tile* $bank_x $bank_i_y R0
    place u_bank_q_$tile* $bank_x $bank_q_y MX
    set channel_x0 [expr {max($array_x0, $tile_x - $tile_channel / 2.0)}]
    set channel_x1 [expr {min($array_x0 + $array_width, $tile_x + $tile_width + $tile_channel / 2.0)}]
    dict set bank_channels i_$tile [list $channel_x0 [expr {$tile_y + $tile_height}] $channel_x1 $bank_i_y]
    dict set bank_channels q_$tile [list $channel_x0 [expr {$bank_q_y + $bank_height}] $channel_x1 $tile_y]
  }
}

# Capture SRAMs side by side in the south-west corner, mirrored so that their
# pins face north, with a channel to the west edge for the coefficient pins.
set capture_x [expr {$core_x0 + $edge_channel}]
place u_cap_obs* $capture_x $core_y0 MX
place u_cap_pd* [expr {$capture_x + $capture_width + $capture_gap}] $core_y0 MX
set capture_top [expr {$core_y0 + $capture_height}]
if {$capture_x + 2 * $capture_width + $capture_gap > $array_x0 - $edge_channel} {
  puts "Error: the capture SRAMs run into the tile array"
  exit 1
}

# macros legal: inside the core and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: [$inst getName] lies outside the core"
    exit 1
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "Error: [$inst getName] overlaps [$other getName]"
      exit 1
    }
  }
}
# The channels between the tiles of a row, and the gap between banks back to
# back, stay free of cells: rows end half a channel from every macro. Rows
# are cut rather than blocked, because the placer counts a blockage against
# every fence.
cut_rows -halo_width_x [expr {$tile_channel / 2.0}] -halo_width_y [expr {$bank_gap / 2.0}]

# Inside the array, cells stand only in the bank channels. The tiles take
# every routing layer, so a net between the channels above and below a tile
# runs round it, and logic between the banks would draw such nets. Rows at
# the bank levels, beside and between the banks, are removed.
set array_x1 [expr {$array_x0 + $array_width}]
set array_y1 [expr {$array_y0 + $array_height}]
set bands [lsort -real -index 1 [dict values $bank_channels]]
set clear {}
set y $array_y0
foreach band $bands {
  lassign $band - band_y0 - band_y1
  if {$band_y0 > $y} {
    lappend clear [list $y $band_y0]
  }
  set y [expr {max($y, $band_y1)}]
}
lappend clear [list $y $array_y1]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [ord::dbu_to_microns [$box xMin]]
  set row_x1 [ord::dbu_to_microns [$box xMax]]
  set row_y0 [ord::dbu_to_microns [$box yMin]]
  set row_y1 [ord::dbu_to_microns [$box yMax]]
  if {$row_x1 <= $array_x0 || $row_x0 >= $array_x1} continue
  set inside 0
  foreach interval $clear {
    lassign $interval clear_y0 clear_y1
    if {$row_y0 < $clear_y1 && $clear_y0 < $row_y1} {
      set inside 1
    }
  }
  if {!$inside} continue
  set site [$row getSite]
  set spacing [ord::dbu_to_microns [$row getSpacing]]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {int(floor(($array_x0 - $row_x0) / $spacing))}]
  set east_x [expr {$row_x0 + ceil(($array_x1 - $row_x0) / $spacing) * $spacing}]
  set east_sites [expr {int(floor(($row_x1 - $east_x) / $spacing))}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [ord::microns_to_dbu $row_x0] [ord::microns_to_dbu $row_y0] $orient HORIZONTAL $west_sites [ord::microns_to_dbu $spacing]
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $row_y0] $orient HORIZONTAL $east_sites [ord::microns_to_dbu $spacing]
  }
  incr removed
}
puts "$removed rows cut at the bank levels of the array"

# West region: the loop side (basis generator, boundary unit, prepare and
# back-substitution) against the middle of the array, and the register file in
# the north-west corner under its pins. Each is a fence sized from its cells.
proc fence {name pattern density x_anchor y_anchor aspect} {
  global block repair_growth scan_growth_per_flop
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      set area [expr {$area + $scan_growth_per_flop}]
    }
  }
  if {![llength $members]} {
    puts "Error: fence $name matches no cell"
    exit 1
  }
  set area [expr {$area * (1.0 + $repair_growth) / $density}]
  set height [expr {sqrt($area / $aspect)}]
  set width [expr {$area / $height}]
  lassign $x_anchor side x
  lassign $y_anchor vertical y
  set x0 [expr {$side eq "east" ? $x - $width : $x}]
  set y0 [expr {$vertical eq "middle" ? $y - $height / 2.0 : ($vertical eq "top" ? $y - $height : $y)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  return [list [llength $members] $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}
set array_middle [expr {$array_y0 + $array_height / 2.0}]
set loop_fence [fence loop_side $loop_pattern $fence_density [list east [expr {$array_x0 - $edge_channel}]] [list middle $array_middle] 0.8]
set axi_fence [fence register_file $axi_pattern $fence_density [list west $core_x0] [list top $core_y1] 2.0]


# pins in the order of the pin file
set pin_lines {}
set file [open flow/top/pins.txt]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || ![llength $line]} continue
  lappend pin_lines $line
}
close $file

proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      puts "Error: pin pattern $pattern matches no port"
      exit 1
    }
    lappend names {*}$matched
  }
  return $names
}

# west: the capture pins north of the capture SRAMs' pin edge, the coefficient
# pins south of them beside the SRAMs
set west_pitch [expr {4 * 0.42}]
set west_groups [lmap line [lsearch -all -inline -index 0 $pin_lines west] {ordered_ports [lrange $line 1 end]}]
set y [expr {ceil(($capture_top + [llength [lindex $west_groups 0]] * $west_pitch) / 0.42) * 0.42}]
foreach group $west_groups {
  foreach port $group {
    place_pin -pin_name $port -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2}
    set y [expr {$y - $west_pitch}]
  }
  set y [expr {$y - 10 * $west_pitch}]
}

# north: the interface groups from the west corner, clk above the array
set north_pitch [expr {4 * 0.48}]
set x [expr {$core_x0 + $north_pitch}]
foreach line [lsearch -all -inline -index 0 $pin_lines north] {
  set ports [ordered_ports [lrange $line 1 end]]
  if {$ports eq "clk"} {
    set clock_x [expr {round(($array_x0 + $array_width / 2.0) / 0.48) * 0.48}]
    place_pin -pin_name clk -layer Metal2 -location [list $clock_x [expr {$die_height - 0.4}]] -pin_size {0.2 0.8}
    continue
  }
  foreach port $ports {
    place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$die_height - 0.4}]] -pin_size {0.2 0.8}
    set x [expr {$x + $north_pitch}]
  }
  set x [expr {$x + 10 * $north_pitch}]
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    puts "Error: port [$bterm getName] has no pin position"
    exit 1
  }
}

set report [open $report_dir/floorplan.txt w]
puts $report "synthesized cells without buffers [llength [get_cells *]], macros [llength $macros]"
puts $report "flops $flops"
puts $report "cell area [format %.0f $cell_area] um2, estimate after scan, repair and tree [format %.0f $final_cell_area] um2"
puts $report "macro area [format %.0f $macro_area] um2"
puts $report "die [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "core [format %.2f [expr {$core_x1 - $core_x0}]] x [format %.2f [expr {$core_y1 - $core_y0}]] um"
puts $report "utilization now [format %.1f [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]%, planned [format %.1f [expr {100.0 * ($final_cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]%"
puts $report "tile array [format %.1f $array_width] x [format %.1f $array_height] um at ([format %.1f $array_x0], [format %.1f $array_y0])"
puts $report "loop side fence: [lindex $loop_fence 0] cells in [lmap value [lrange $loop_fence 1 end] {format %.1f $value}]"
puts $report "register file fence: [lindex $axi_fence 0] cells in [lmap value [lrange $axi_fence 1 end] {format %.1f $value}]"
puts $report "rows cut at the bank levels: $removed"
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/2_floorplan.odb
