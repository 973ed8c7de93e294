# Timing view against flat timing

source [file join [file dirname [info script]] .. flow stages.tcl]

set stage_dir [file join $build_dir final]
set view_name [view_name]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {[info exists ::env(VIEW_LIBERTY)]} {
  set view $::env(VIEW_LIBERTY)
} else {
  set view [file join $stage_dir $view_name.lib]
}
set work_dir [file join $stage_dir correlation_${mode}_$corner]
set side [expr {[info exists ::env(CORRELATION_SIDE)] ? $::env(CORRELATION_SIDE) : "flat"}]

# Both sides drive every input, clocks included, from the budget's
# sg13g2_buf_4, the driver that the view was written behind. Half the hold
# uncertainty is allowed at every corner.
set tolerance 0.025

# Port groups and what is compared at each
set groups {
  "fft_* inputs" {fft_*}      input
  fft_ready      {fft_ready}  output
  est_*          {est_*}      output
  smp_*          {smp_*}      input
  p1_*           {p1_*}       output
  ring_in_*      {ring_in_*}  input
  ring_out_*     {ring_out_*} output
}
if {$mode eq "shift"} {
  lappend groups scan_in* {scan_in*} input scan_out* {scan_out*} output
}

# Read this corner's cell views alone
source [file join $build_dir synth views.tcl]
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typ  { set libraries [string map {slow_1p08V_125C typ_1p20V_25C} $::env(SLOW_LIB_FILES)] }
}

proc port_paths {ports direction path_delay} {
  set path_args [list -path_delay $path_delay -group_path_count [llength $ports] -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$direction eq "input"} {
    return [find_timing_paths -from $ports {*}$path_args]
  }
  return [find_timing_paths -to $ports {*}$path_args]
}

# Worst setup and hold slack from a group of inputs, and the latest and
# earliest clock to output of a group of outputs
proc group_figures {groups} {
  set figures {}
  foreach {group pattern direction} $groups {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {[llength $ports] == 0} {
      error "no $direction port matches $pattern"
    }
    foreach path_delay {max min} {
      set values {}
      foreach path [port_paths $ports $direction $path_delay] {
        if {$direction eq "input"} {
          lappend values [get_property $path slack]
        } else {
          lappend values [get_property [lindex [get_property $path points] end] arrival]
        }
      }
      if {[llength $values] == 0} {
        error "no timed $path_delay path at $group"
      }
      if {$direction eq "input"} {
        set check [expr {$path_delay eq "max" ? "setup slack" : "hold slack"}]
        dict set figures $group $check [tcl::mathfunc::min {*}$values]
      } elseif {$path_delay eq "max"} {
        dict set figures $group "clock to output, late" [tcl::mathfunc::max {*}$values]
      } else {
        dict set figures $group "clock to output, early" [tcl::mathfunc::min {*}$values]
      }
    }
  }
  return $figures
}

if {$side eq "flat"} {
  puts "Flat timing of [file join $stage_dir 6_final.odb] in $mode at $corner"
  file mkdir $work_dir
  foreach library $libraries {
    read_liberty $library
  }
  read_db [file join $stage_dir 6_final.odb]
  set ::clock_tree_built 1
  read_sdc [file join $project_root constraints $mode.sdc]
  read_spef [file join $stage_dir 6_final_$corner.spef]

  # Measure the flat figures
  if {[catch {group_figures $groups} flat_figures]} {
    stage_error "flat timing: $flat_figures"
  }

  # Record where each budget counts from, late for setup and early for hold
  set references {}
  if {[array size ::clock_arrival::chosen] == 0} {
    stage_error "constraints/$mode.sdc counts no budget from a register"
  }
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    dict set references $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    puts [format "Budgets of %s count from %s, %.3f ns late, %.3f ns early" $clock [get_full_name $pin] {*}[dict get $references $clock]]
  }

  # Write a top level with the block's ports, each wired to the macro's pin
  set buses {}
  set scalars {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {[dict exists $buses $bus]} {
        lassign [dict get $buses $bus] direction high
        set bit [expr {max($bit, $high)}]
      }
      dict set buses $bus [list $direction $bit]
    } else {
      dict set scalars $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {bus entry} $buses {
    lassign $entry direction high
    lappend declarations "  $direction \[$high:0\] $bus"
    lappend connections "    .$bus\($bus\)"
  }
  dict for {name direction} $scalars {
    lappend declarations "  $direction $name"
    lappend connections "    .$name\($name\)"
  }
  set harness [file join $work_dir harness.v]
  set channel [open $harness w]
  puts $channel "// Generated by scripts/view_correlation.tcl from the ports of 6_final.odb"
  puts $channel "module ${design_name}_harness ([join [concat [dict keys $buses] [dict keys $scalars]] {, }]);"
  puts $channel "[join $declarations ";\n"];"
  puts $channel "  $design_name u_block (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel

  # Hand the figures to the model side
  set channel [open [file join $work_dir flat_figures.tcl] w]
  puts $channel "# Generated by scripts/view_correlation.tcl from the flat timing of 6_final.odb"
  puts $channel [list set flat_figures $flat_figures]
  puts $channel [list set references $references]
  close $channel

  # Time the model in a session of its own, with the same corner
  set ::env(CORRELATION_SIDE) model
  set status [catch {exec openroad -no_init -threads [ord::thread_count] -exit [info script] >@ stdout 2>@ stderr}]
  exit $status
}

puts "Model timing of $view in $mode at $corner"
source [file join $work_dir flat_figures.tcl]
read_lef $::env(TECH_LEF)
read_lef [file join $stage_dir $design_name.lef]
foreach library [lsearch -all -inline $libraries *sg13g2_stdcell*] {
  read_liberty $library
}
read_liberty $view
read_verilog [file join $work_dir harness.v]
link_design ${design_name}_harness

# Shift each budget by the flat design's clock arrival at its reference
# register, because the model has no registers of its own to count from.
# Both sides then see the same arrival and required times at the ports.
proc shifted_delay {command direction args} {
  global references
  set flags {}
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock {
        set clock [get_name [get_clocks [lindex $args [incr index]]]]
        lappend flags -clock $clock
      }
      -reference_pin {
        error "$command -reference_pin in the model's top level"
      }
      -max {
        lappend sides max
      }
      -min {
        lappend sides min
      }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay objects
  if {![info exists clock] || ![dict exists $references $clock]} {
    error "$command without a clock that the flat side measured: $args"
  }
  lassign [dict get $references $clock] late early
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    if {$direction eq "input"} {
      set offset [expr {$side eq "max" ? $late : $early}]
    } else {
      set offset [expr {$side eq "max" ? -$early : -$late}]
    }
    $command {*}$flags -$side [expr {$delay + $offset}] $objects
  }
}
proc set_input_delay {args} {
  shifted_delay ::sta::set_input_delay input {*}$args
}
proc set_output_delay {args} {
  shifted_delay ::sta::set_output_delay output {*}$args
}

set ::clock_tree_built 1
read_sdc [file join $project_root constraints $mode.sdc]

# Measure the model figures
if {[catch {group_figures $groups} model_figures]} {
  stage_error "model timing: $model_figures"
}

# Compare the two sides
set rows {}
set failed 0
dict for {group checks} $flat_figures {
  dict for {check flat} $checks {
    if {![dict exists $model_figures $group $check]} {
      stage_error "the model gives no $check at $group"
    }
    set model [dict get $model_figures $group $check]
    set difference [expr {$model - $flat}]
    set ok [expr {abs($difference) <= $tolerance}]
    if {!$ok} {
      incr failed
    }
    lappend rows [list $group $check $model $flat $difference $ok]
  }
}

# Write the table as text and as reStructuredText
set text [list "Timing view [file tail $view] against flat timing of 6_final.odb, $mode mode, $corner corner (ns)"]
lappend text [format "%-14s %-24s %9s %9s %11s" Ports Check Model Flat Difference]
set rst [list ".. Generated by scripts/view_correlation.tcl from [file tail $view] and 6_final.odb, $mode mode, $corner corner" "" ".. list-table::" "   :header-rows: 1" ""]
foreach heading {Ports Check "Model (ns)" "Flat (ns)" "Difference (ns)"} {
  lappend rst "   [expr {$heading eq "Ports" ? "*" : " "}] - $heading"
}
foreach row $rows {
  lassign $row group check model flat difference ok
  lappend text [format "%-14s %-24s %9.3f %9.3f %+11.3f %s" $group $check $model $flat $difference [expr {$ok ? "" : "FAIL"}]]
  lappend rst "   * - [regsub {^(\S+)} $group {``\1``}]" "     - $check" [format "     - %.3f" $model] [format "     - %.3f" $flat] [format "     - %+.3f" $difference]
}
lappend text [format "%s: %d figures, %d beyond %.3f ns" [expr {$failed ? "CORRELATION FAIL" : "CORRELATION PASS"}] [llength $rows] $failed $tolerance]
set report [file join $stage_dir correlation_${mode}_$corner.rpt]
set channel [open $report w]
puts $channel [join $text "\n"]
close $channel
set channel [open [file rootname $report].rst w]
puts $channel [join $rst "\n"]
close $channel
puts [join $text "\n"]
puts "Tables written to $report and [file rootname $report].rst"
exit [expr {$failed > 0}]
