# t2_estimator final database and views

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir final]
file mkdir $stage_dir
set summary [file join $stage_dir final_summary.rpt]
file delete $summary

read_stage [file join $build_dir antenna 5_antenna.odb]
set block [ord::get_db_block]
global_connect

# Write the database, DEF and netlist before extraction
write_db [file join $stage_dir 6_final.odb]
write_def [file join $stage_dir 6_final.def]
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters [file join $stage_dir 6_final.v]

# Copy the constraints of both modes
foreach mode {func shift} {
  file copy -force [file join $project_root constraints $mode.sdc] [file join $stage_dir ${design_name}_$mode.sdc]
}

# Abstract view
write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design_name.lef]

# Stream the GDS from the DEF
stream_gds [file join $stage_dir 6_final.def] [file join $stage_dir 6_final.gds]
puts "Final database written to [file join $stage_dir 6_final.odb]"
