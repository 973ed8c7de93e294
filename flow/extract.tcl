# t2_estimator parasitics at three corners

source [file join [file dirname [info script]] stages.tcl]

set database $::env(EXTRACT_DATABASE)
set stem [file rootname $database]
puts "Reading $database"
read_db $database

# Extract at nominal RC. The kit has one set of rules, so the slow and fast
# files scale its capacitance by 1.12 and 0.88, the spread that sign-off
# assumes. Each scaling applies to the extracted values, not to the last ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms ihp-sg13g2 IHP_rcx_patterns.rules]
write_spef ${stem}_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef ${stem}_fast.spef
puts "Parasitics written to ${stem}_typ.spef, ${stem}_slow.spef and ${stem}_fast.spef"
