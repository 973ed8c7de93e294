# t2_estimator Liberty view of one corner

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir final]
set corner $::env(VIEW_CORNER)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
  stage_error "VIEW_CORNER must be slow, typ or fast"
}

# Read this corner's views alone. With several corners loaded, the fast view
# gets the slow clock-to-output, which hides hold misses at the chip level.
source [file join $build_dir synth views.tcl]
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typ  { set libraries [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)] }
}
foreach library $libraries {
  read_liberty $library
}
read_db [file join $stage_dir 6_final.odb]

# Read the constraints without the driving cells, which the model would
# otherwise count into every arc
set channel [open [file join $project_root constraints func.sdc]]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell}]
close $channel
set view_sdc [file join $stage_dir view_$corner.sdc]
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef [file join $stage_dir 6_final_$corner.spef]

# Report this corner's slack, with its own parasitics alone
set report [file join $stage_dir view_$corner.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay min_max -group_path_count 3 -format end -digits 3 >> $report
set channel [open $report]
puts [read $channel]
close $channel

# Leave the source latency out, which the chip's tree provides
set_clock_latency -source 0 [all_clocks]
set view [file join $stage_dir ${design_name}_[dict get $corner_names $corner].lib]
write_timing_model -library_name ${design_name}_[dict get $corner_names $corner] -cell_name $design_name $view
puts "Timing view written to $view"
