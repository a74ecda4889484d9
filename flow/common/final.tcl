source flow/common/open.tcl
source flow/common/views.tcl
# the routed database, or the ECO's where the level has that stage
read_db $::env(STAGE_SOURCE)
set ::clock_tree_built 1
source flow/common/constraints.tcl
set_propagated_clock [all_clocks]

# hand-off views, written before extraction, which drops the router's patches
if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement_final.rpt} message]} {
  puts "Error: $message"
  exit 1
}
global_connect
source flow/common/check_supplies.tcl
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# The platform's extraction rules are nominal. The slow corner takes their
# capacitance 12% up and the fast corner 12% down, as sign-off does, and
# adjust_rc scales the extracted values against the nominal ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $build_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

set stage final
source flow/common/report_stage.tcl
