# t2_estimator floorplan

source [file join [file dirname [info script]] common.tcl]

set stage_dir [file join $build_dir floorplan]
file mkdir $stage_dir

# Read the synthesized netlist
puts "Reading the netlist"
read_libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog [file join $build_dir synth 1_synth.v]
link_design $design_name
read_constraints
check_constrained

# Remove the buffers that ABC added, since resizing places its own later
if {$::env(REMOVE_ABC_BUFFERS)} {
  puts "Removing synthesis buffers"
  remove_buffers
}

# Die and core
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $die_margin_x}]
set die_y1 [expr {$core_y1 + $die_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_x1 $die_y1 $core_width $core_height]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the SRAMs in two rows, the north row facing south and the south row facing north
set block [ord::get_db_block]
foreach {name row west orientation} $macro_table {
  set inst [macro_inst $name]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set x [expr {$core_x0 + $west}]
  if {$row eq "north"} {
    set y [expr {$core_y1 - $height}]
  } else {
    set y $core_y0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "Placed %-18s %s at %.2f %.2f" $name $orientation $x $y]
}
check_macros

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep general logic out of the bank pin-edge bands, which hold the bank output registers
foreach bank $bank_banks {
  set box [[macro_inst $bank] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {[[macro_inst $bank] getOrient] eq "R0"} {
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y}]
    set y0 [expr {$y1 - $bank_band_height}]
  } else {
    set y0 [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y}]
    set y1 [expr {$y0 + $bank_band_height}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  puts [format "Register band for %s from y %.2f to %.2f" $bank $y0 $y1]
}

# Keep logic out of the narrow gap between u_bank1 and the weight table, whose mouth would congest
set gap_x0 [expr {[ord::dbu_to_microns [[[macro_inst u_bank1] getBBox] xMax]] + $macro_halo_x}]
set gap_x1 [expr {[ord::dbu_to_microns [[[macro_inst u_weight_table] getBBox] xMin]] - $macro_halo_x}]
set gap_y0 [expr {[ord::dbu_to_microns [[[macro_inst u_bank1] getBBox] yMin]] - $macro_halo_y}]
create_blockage -region [list $gap_x0 $gap_y0 $gap_x1 $core_y1] -soft

# Pins from the pin-order files
proc read_pin_order {file} {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

proc place_edge {names edge layer from to pitch} {
  global die_x1 die_y1 pin_width pin_length
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    set inset [expr {$pin_length / 2.0}]
    switch $edge {
      north { set location [list $along [expr {$die_y1 - $inset}]] }
      south { set location [list $along $inset] }
      west  { set location [list $inset $along] }
      east  { set location [list [expr {$die_x1 - $inset}] $along] }
    }
    if {$edge in {north south}} {
      set size [list $pin_width $pin_length]
    } else {
      set size [list $pin_length $pin_width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "Placed $count pins on the $edge edge"
}

set pin_dir [file join $project_root flow pins]
set column_from [expr {$core_x0 + $center_west + 20.0}]
set column_to [expr {$core_x0 + $center_east - 20.0}]
set side_from [expr {$core_y0 + [lindex $west_pin_span 0]}]
set side_to [expr {$core_y0 + [lindex $west_pin_span 1]}]
place_edge [read_pin_order [file join $pin_dir fft_order.txt]] north $pin_layer_vertical $column_from $column_to $track_pitch_x
place_edge [read_pin_order [file join $pin_dir est_order.txt]] south $pin_layer_vertical $column_from $column_to $track_pitch_x
place_edge [read_pin_order [file join $pin_dir west_order.txt]] west $pin_layer_horizontal $side_from $side_to $track_pitch_y
place_edge [read_pin_order [file join $pin_dir east_order.txt]] east $pin_layer_horizontal $side_from $side_to $track_pitch_y

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Port [$bterm getName] is in no pin-order file"
    incr unplaced
  }
}
if {$unplaced > 0} {
  stage_error "$unplaced port(s) have no place"
}

# Separate the tie cells, one for each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  repair_tie_fanout -separation 0 [get_name [get_property $cell library]]/$tie
}

# Swap every flop for its scan twin, ahead of the grid since scan_replace crashes after it
scan_replace
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the TopMetal1 straps as the block's supply pins.
# The Metal5 straps sit between the Metal1 rails so that the rail-to-TopMetal1
# via stacks never land under a strap of the other supply.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch $metal5_strap_pitch \
  -offset [expr {$row_height / 2.0}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps close enough to cross the short VDD! pins at each macro's pin edge
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen

check_supplies floorplan

write_db [file join $stage_dir 2_floorplan.odb]
puts "Floorplan written to [file join $stage_dir 2_floorplan.odb]"
