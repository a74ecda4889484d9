set design brookite_dpd
set sdc_file constraints/brookite_dpd.func.sdc
set sram_names {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set tile_views build/brookite_tile/views
set macro_lefs [concat [lmap sram $sram_names {string cat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram.lef}] $tile_views/brookite_tile.lef]
set macro_libs [dict create]
foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} {
  dict set macro_libs $corner [concat [lmap sram $sram_names {string cat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$suffix.lib}] $tile_views/brookite_tile_$corner.lib]
}

# floorplan
set target_utilization 0.52
set die_aspect 1.5
set scan_growth_per_flop 14.5
set repair_growth 0.18
set core_margin 30.24
set tile_channel 30.0
# The north channel carries about 285 nets to the west, the south about 125.
set bank_channel_i 150.0
set bank_channel_q 90.0
set bank_gap 20.0
set capture_gap 20.0
set edge_channel 60.0
set fence_density 0.50
set loop_pattern {^u_(basis|boundary|prepare|backsub)/}
set axi_pattern {^u_registers/}
set routing_layers {Metal2 Metal5}

# power grid
set strap_width 4.0
set strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.16

# scan
set scan_chains 8
set scan_band 7.56
set scan_block brookite_tile
set scan_block_chains 2
set synchronizer_first_stage *first_stage*

# placement
set place_density 0.60
set after_global_place flow/top/bank_fences.tcl
set case_analysis_ports {scan_en scan_mode}

# clock tree
# Clock wires are estimated at 0.7 ohm and 0.12 fF per um. Routed, the
# trunks over the macros extract at about 0.09 fF per um and the wires in the
# channels at 0.17 to 0.2, and the wire's 0.44 ohm per um comes to about 1.0
# with its vias. These values put the estimated arrival at each clock pin of
# the routed tree of top-route-2 within -0.63 to +0.10 ns of its extraction
# at the slow corner (0.09 ns early on average) and -0.15 to +0.22 ns at the
# fast one. The Metal5 values used before were 0.48 ns early on average at
# the slow corner, so the tree was built and balanced for a latency 0.5 ns
# short of the routed one.
set clock_wire_rc {7.0E-04 1.2E-04}

# Across a 4.8 mm die a buffer every 150 um gave 4.15 ns to the tile pins
# (top-cts-1). Larger buffers 600 um apart on Metal5 clock wires gave 3.0 to
# 4.6 ns in a trial of the tree alone.
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster_size 8
set tree_cluster_diameter 60
set tree_buffer_distance 600
set tree_sram_masters $sram_names
set setup_margin 0.1
set hold_margin 0.05
set after_tree flow/top/test_clock.tcl
set neighbour_script flow/top/neighbours.tcl

# clock balance after the tree
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead 0.3
set sram_buffer_delay 0.15
set sram_wire_delay 0.0005
set sram_reach 1000
set sram_tolerance 0.1
set sram_rounds 3
# A tree buffer whose latest register arrives after this (slow corner,
# midway between the early and late derates) is fed again from an earlier
# tree net. With the 5% late derate it is 4.62 ns, 0.48 ns under the
# insertion limit of 5.1 ns: the placement estimate read up to 0.63 ns early
# at single pins, and 0.10 ns at the latest pin, of top-route-2's tree
# (runs/top-estimate-1.rst). The tree of clean-1 reached 5.16 ns (late) at
# registers behind a 1 mm wire from the die's centre (runs/top-cts-2.rst).
set late_leaf_limit 4.4
set block_delay_buffer sg13g2_buf_8
set block_tolerance 0.08
set block_rounds 6
# each cell with the smallest gap that it is first tried on
set balance_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_4 0.1}
set balance_tolerance 0.1

# routing
# Clock nets are routed globally on the two upper layers, whose wires are
# the fastest.
set clock_routing_layers {Metal4 Metal5}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_blocks {brookite_tile}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds 3
