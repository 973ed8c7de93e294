# t2_estimator routing

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir route]
file mkdir $stage_dir
set summary [file join $stage_dir route_summary.rpt]
file delete $summary

read_stage [file join $build_dir cts 4_cts.odb]
set block [ord::get_db_block]

# Signal layers, with Metal2 and Metal3 held back for pin access.
# Lighter adjustments leave detailed routing twice as long.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route
puts "Global routing"
pin_access
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 50 -congestion_report_file [file join $stage_dir congestion_markers.rpt] -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
set channel [open [file join $stage_dir global_route.rpt] w]
puts -nonewline $channel $log
close $channel
if {$failed} {
  stage_error "global_route: $message"
}

# Congestion of the center column and the channel between the bank rows.
# The heat map needs the GUI, which runs here without a display.
set column [list [expr {$die_margin_x + $center_west}] $die_margin_y [expr {$die_margin_x + $center_east}] [expr {$die_margin_y + $core_height}]]
set channel_x0 [ord::dbu_to_microns [[[macro_inst u_bank0] getBBox] xMin]]
set channel_x1 [ord::dbu_to_microns [[[macro_inst u_bank1] getBBox] xMax]]
set channel_y0 [ord::dbu_to_microns [[[macro_inst u_bank2] getBBox] yMax]]
set channel_y1 [ord::dbu_to_microns [[[macro_inst u_bank0] getBBox] yMin]]
set channel [list $channel_x0 $channel_y0 $channel_x1 $channel_y1]
set center_area [list $channel_x0 $die_margin_y $channel_x1 [lindex $column 3]]
set heatmap [file join $stage_dir congestion.csv]
set picture [file join $stage_dir congestion_center.png]
gui::show [list apply {{heatmap picture area} {
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $heatmap
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -resolution 1.0 $picture
}} $heatmap $picture $center_area] false

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# Tiles that touch a macro have no capacity and read full, so they are left out
set macro_boxes {}
foreach {name row west orientation} $macro_table {
  set box [[macro_inst $name] getBBox]
  lappend macro_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set core [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

set peaks [dict create column {0.0 {}} channel {0.0 {}} core {0.0 {}}]
set tiles [dict create column 0 channel 0 core 0]
set crowded [dict create column 0 channel 0 core 0]
set sums [dict create column 0.0 channel 0.0 core 0.0]
set channel_heatmap [open $heatmap]
gets $channel_heatmap
while {[gets $channel_heatmap line] >= 0} {
  lassign [split $line ","] x0 y0 x1 y1 usage
  set covered 0
  foreach box $macro_boxes {
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  foreach {region box} [list column $column channel $channel core $core] {
    if {![inside $box $x $y]} {
      continue
    }
    dict incr tiles $region
    dict set sums $region [expr {[dict get $sums $region] + $usage}]
    if {$usage > [lindex [dict get $peaks $region] 0]} {
      dict set peaks $region [list $usage [list $x0 $y0 $x1 $y1]]
    }
    if {$usage > 90.0} {
      dict incr crowded $region
    }
  }
}
close $channel_heatmap
set report [file join $stage_dir congestion_center.rpt]
set channel_report [open $report w]
puts $channel_report "Global-route usage of the center, all signal layers, from $heatmap"
puts $channel_report [format "Column  x %.1f to %.1f um, full height" [lindex $column 0] [lindex $column 2]]
puts $channel_report [format "Channel x %.1f to %.1f um, y %.1f to %.1f um" {*}[list $channel_x0 $channel_x1 $channel_y0 $channel_y1]]
puts $channel_report "Tiles that touch a macro are left out."
foreach region {column channel core} {
  lassign [dict get $peaks $region] usage box
  set count [dict get $tiles $region]
  set line [format "%-8s peak %6.1f%% at %s, mean %5.1f%%, %d of %d tiles over 90%%" \
    $region $usage $box [expr {[dict get $sums $region] / max($count, 1)}] [dict get $crowded $region] $count]
  puts $channel_report $line
  puts $line
}
puts $channel_report "Picture: $picture"
close $channel_report

# Timing on global-route parasitics, then repair of slew, capacitance and
# hold, with the clock tree stage's hold margin
estimate_parasitics -global_routing
corner_slacks "grt" $summary
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin 0.10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_repair.rpt]
estimate_parasitics -global_routing
corner_slacks "grt repair" $summary

# Repair antennas by the global routes, with margin for the detailed routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
if {[catch {check_placement -verbose} message]} {
  stage_error "check_placement: $message"
}

write_db [file join $stage_dir 5_1_grt.odb]

# Detailed route with antenna repair
puts "Detailed routing"
route_in_detail $stage_dir route

# Fill the rows. Decap cells are left out because they break Metal1
# spacing (M1.b) beside some cells.
fill_and_check

# Write the routed database and DEF before any extraction, which drops the
# router's patches
write_db [file join $stage_dir 5_route.odb]
write_def [file join $stage_dir 5_route.def]
puts "Routing written to [file join $stage_dir 5_route.odb]"

# Reports on extracted parasitics at nominal RC. The timer sees the
# extraction only once it is written and read back as SPEF.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms ihp-sg13g2 IHP_rcx_patterns.rules]
set spef [file join $stage_dir 5_route.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
corner_slacks "route" $summary
stage_reports $stage_dir route
puts "Router violations: [detailed_route_num_drvs]"
