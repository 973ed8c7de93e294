# Common steps of the stages after placement

source [file join [file dirname [info script]] common.tcl]

# Run on another build folder when FLOW_BUILD names one
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
}

# Leave the scan enable free, so that hold repair also covers the shift
# paths between neighbouring flops of a chain. The enable itself then needs
# a budget, and gets the ports' own, from the mean clock arrival.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_dsp] 0.0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_ring] 0.0 [get_ports scan_en] -add_delay
}

# Read a database with both corners and the functional constraints
proc read_stage {database {tree_built 1}} {
  puts "Reading $database"
  read_libraries
  read_db $database
  set ::clock_tree_built $tree_built
  read_constraints
  free_scan_enable
  source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst slack and total negative slack of setup and hold at each corner
proc corner_slacks {stage {report ""}} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-10s %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts [join $lines "\n"]
  if {$report ne ""} {
    set channel [open $report a]
    puts $channel [join $lines "\n"]
    close $channel
  }
}

# Slack, slew, capacitance and fanout reports of one stage
proc stage_reports {stage_dir name} {
  set report [file join $stage_dir ${name}_timing.rpt]
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 50 >> $report
  report_clock_skew -digits 3 >> $report
  report_design_area >> $report
}

# Read-path setup, input hold and clock lead of each SRAM over the registers
# that capture its read data
proc macro_report {report} {
  global macro_table
  set lines [list [format "%-18s %10s %10s %10s %10s" Macro "Read (ns)" "Hold slow" "Hold fast" "Lead (ns)"]]
  foreach {name row west orientation} $macro_table {
    set cell [get_cells [string map {\\ ""} [[macro_inst $name] getName]]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set read [get_property [lindex [find_timing_paths -through $outputs -path_delay max -scenes slow -group_path_count 1] 0] slack]
    set hold_slow [get_property [lindex [find_timing_paths -to $inputs -path_delay min -scenes slow -group_path_count 1] 0] slack]
    set hold_fast [get_property [lindex [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 1] 0] slack]
    set sram_arrival [get_property [get_pins [get_full_name $cell]/A_CLK] arrival_max_rise]
    set arrivals {}
    dict for {register x} [bank_registers $name] {
      lappend arrivals [get_property [get_pins [string map {\\ ""} [$register getName]]/CLK] arrival_max_rise]
    }
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%-18s %10.3f %10.3f %10.3f %10.3f" $name $read $hold_slow $hold_fast [expr {$register_arrival - $sram_arrival}]]
  }
  set channel [open $report w]
  puts $channel "SRAM timing at the slow corner (read path setup, clock lead) and input hold at both corners"
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
}

# Nets named by the router's violation report
proc marker_nets {report} {
  set names {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regsub {^net:} $source {} name]} {
        lappend names $name
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

# Detailed route, then one more pass for each round of antenna repair.
# A violation that the router cannot clear in place gets its nets unrouted
# and routed again from their guides, at most twice.
proc route_in_detail {stage_dir name} {
  set block [ord::get_db_block]
  set drc_report [file join $stage_dir ${name}_drc.rpt]
  set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set nets [marker_nets $drc_report]
    puts "Rerouting [llength $nets] nets of [detailed_route_num_drvs] router violations: [join $nets { }]"
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_args
  }
  check_antennas -report_file [file join $stage_dir antennas.rpt]
}

# Stream a DEF to GDS with KLayout, merging the cell and SRAM layouts
proc stream_gds {def_file gds_file} {
  global design_name project_root
  set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
  set lef_files [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set gds_files [list [file join $platform_dir gds sg13g2_stdcell.gds]]
  foreach lef $::env(ADDITIONAL_LEFS) {
    lappend gds_files [file join [file dirname [file dirname $lef]] gds [file rootname [file tail $lef]].gds]
  }
  exec klayout -zz -r [file join $project_root flow stream_gds.py] \
    -rd top=$design_name \
    -rd def_file=$def_file \
    -rd lyt=[file join $platform_dir sg13g2.lyt] \
    -rd layer_map=[file join $platform_dir sg13g2.map] \
    -rd lef_files=$lef_files \
    -rd gds_files=$gds_files \
    -rd gds_out=$gds_file >@ stdout 2>@ stderr
}

# Fill the rows, then check the placement and the supply connections
proc fill_and_check {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  if {[catch {check_placement -verbose} message]} {
    stage_error "check_placement: $message"
  }
  global_connect
  check_supplies
}

# Name the view of the corner and mode that VIEW_CORNER and VIEW_MODE give
proc view_name {} {
  global design_name
  set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  if {![info exists ::env(VIEW_CORNER)] || ![dict exists $corner_names $::env(VIEW_CORNER)]} {
    stage_error "VIEW_CORNER must be slow, typ or fast"
  }
  if {![info exists ::env(VIEW_MODE)] || $::env(VIEW_MODE) ni {func shift}} {
    stage_error "VIEW_MODE must be func or shift"
  }
  return ${design_name}_$::env(VIEW_MODE)_[dict get $corner_names $::env(VIEW_CORNER)]
}

# Each net's pins with their cells, places and orientations, so that rewired
# nets can be found after an edit
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Name of the clock tree that a leaf or trunk net belongs to
proc tree_name {net_name} {
  regsub {^clknet_(leaf_)?[0-9_]+} $net_name "" name
  return [string trimleft $name "_"]
}
