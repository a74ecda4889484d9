# Extraction reorders the wires in memory, and a detailed route later in the
# same session stopped on diagonal segments (DRT-1010). A stage that routes
# after extracting runs this script on a saved copy of its database.
source flow/common/open.tcl
read_db $::env(EXTRACT_DB)

# The platform's extraction rules are nominal. The slow corner takes their
# capacitance 12% up and the fast corner 12% down, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
