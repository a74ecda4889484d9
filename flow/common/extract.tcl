# Extraction of one saved database at the sign-off corners, in a session of
# its own. Extraction reorders the wires of the database in memory, and a
# detailed route in the same session then stopped on diagonal segments
# (DRT-1010, first ECO attempt on the top), so a stage that routes again
# after extracting calls this script on a copy of its database.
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
