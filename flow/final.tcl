# t2_estimator final database and views

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir final]
file mkdir $stage_dir
set summary [file join $stage_dir final_summary.rpt]
file delete $summary

read_stage [file join $build_dir eco 5_eco.odb]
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

# Stream the GDS from the DEF with KLayout, merging the cell and SRAM layouts
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set lef_files [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set gds_files [list [file join $platform_dir gds sg13g2_stdcell.gds]]
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend gds_files [file join [file dirname [file dirname $lef]] gds [file rootname [file tail $lef]].gds]
}
exec klayout -zz -r [file join $project_root flow stream_gds.py] \
  -rd top=$design_name \
  -rd def_file=[file join $stage_dir 6_final.def] \
  -rd lyt=[file join $platform_dir sg13g2.lyt] \
  -rd layer_map=[file join $platform_dir sg13g2.map] \
  -rd lef_files=$lef_files \
  -rd gds_files=$gds_files \
  -rd gds_out=[file join $stage_dir 6_final.gds] >@ stdout 2>@ stderr
puts "Final database written to [file join $stage_dir 6_final.odb]"
