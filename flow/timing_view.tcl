# t2_estimator Liberty view of one corner and mode

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir final]
set view_name [view_name]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
puts "Writing $view_name"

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

# Read the mode's constraints as sign-off does, driving cells included
set ::clock_tree_built 1
read_sdc [file join $project_root constraints $mode.sdc]
read_spef [file join $stage_dir 6_final_$corner.spef]

# Report this corner's slack, with its own parasitics alone
set report [file join $stage_dir view_${mode}_$corner.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay min_max -group_path_count 3 -format end -digits 3 >> $report
set channel [open $report]
puts [read $channel]
close $channel

# Take the port loads off and read the parasitics again. The model sets the
# loads aside while it times the ports, but the reduced parasitics keep them
# until the next read_spef, so each output arc would count its load twice.
set_load 0 [all_outputs]
read_spef [file join $stage_dir 6_final_$corner.spef]

# Wires from each input port to its loads, which carry the driving cell's delay
proc input_wires {} {
  set wires {}
  foreach port [all_inputs] {
    set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend wires $edge
      }
    }
    $edges finish
  }
  return $wires
}

# Delay of each input wire and edge, early and late, with the current
# calculator. The search runs first, because a change of calculator leaves
# the arc delays stale until then.
proc wire_delays {wires} {
  set scene [sta::cmd_scene]
  sta::worst_slack_cmd max
  set delays {}
  foreach edge $wires {
    foreach arc [$edge timing_arcs] {
      foreach side {min max} {
        dict set delays "$edge $arc $side" [$edge arc_delay $arc $scene $side]
      }
    }
  }
  return $delays
}

# Take the driver's delay into a lumped load of the pin capacitance out of
# every input wire, because the chip times its own driver into that
# capacitance again. The wire's share and the driver's edge stay, so the
# view behind the budget's sg13g2_buf_4 gives the flat design's arrivals.
set wires [input_wires]
set flat [wire_delays $wires]
set_delay_calculator lumped_cap
set lumped [wire_delays $wires]

# Return to the session's own calculator and check that nothing moved
set_delay_calculator dmp_ceff_elmore
dict for {key delay} [wire_delays $wires] {
  if {abs($delay - [dict get $flat $key]) > 1e-15} {
    stage_error "dmp_ceff_elmore is not the session's delay calculator"
  }
}

# Annotate each wire with its share
set scene [sta::cmd_scene]
set shares {}
dict for {key delay} $flat {
  lassign $key edge arc side
  set share [expr {$delay - [dict get $lumped $key]}]
  sta::set_arc_delay $edge $arc $scene $side $share
  lappend shares $share
}
puts [format "Driver delay taken out of %d input wire arcs, leaving %.3f to %.3f ns" [llength $shares] \
  [expr {[tcl::mathfunc::min {*}$shares] * 1e9}] [expr {[tcl::mathfunc::max {*}$shares] * 1e9}]]

# Leave the source latency out, which the chip's tree provides
set_clock_latency -source 0 [all_clocks]
set view [file join $stage_dir $view_name.lib]
write_timing_model -library_name $view_name -cell_name $design_name $view

# Worst setup and hold slack from each input, for each clock and edge, with
# the port's own arrival taken out, so that only the block's delays remain
proc input_checks {} {
  set checks {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [all_inputs] {
    if {[get_name $port] in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach {path_delay check} {max setup min hold} {
        foreach clock [all_clocks] {
          set key [list [get_name $port] [get_full_name [get_property $clock sources]] $check $edge]
          foreach path [find_timing_paths -${edge}_from $port -to $clock -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
            set arrival [get_property [lindex [get_property $path points] 0] arrival]
            set slack [get_property $path slack]
            set value [expr {$check eq "setup" ? $slack + $arrival : $slack - $arrival}]
            if {![dict exists $checks $key] || $value < [dict get $checks $key]} {
              dict set checks $key $value
            }
          }
        }
      }
    }
  }
  return $checks
}

# Add the block's own derates to the setup and hold values. The model is
# timed with the derates set aside, and the chip's cell derates scale the
# view's delay arcs but not its checks, so without this every input would
# be optimistic by 5% of its data path and of the clock tree behind it.
# The path searches repeat the warning on the clocks' unrelated periods.
suppress_message STA 1010
set derated [input_checks]
unset_timing_derate
set underated [input_checks]
set channel [open $view]
set lines [split [read $channel] "\n"]
close $channel
set folded {}
set unfolded {}
set check ""
set output {}
foreach line $lines {
  switch -regexp -matchvar match -- $line {
    {^\s*comment\s*:} {
      set line "  comment : \"Generated by write_timing_model in flow/timing_view.tcl, with the block's derates in its setup and hold values\";"
    }
    {^\s*pin\("([^"]+)"\)} {
      set pin [lindex $match 1]
      set check ""
    }
    {^\s*related_pin : "([^"]+)";} {
      set related [lindex $match 1]
    }
    {^\s*timing_type : (setup|hold)_} {
      set check [lindex $match 1]
    }
    {^\s*timing_type : } {
      set check ""
    }
    {^\s*(rise|fall)_constraint} {
      set edge [lindex $match 1]
    }
    {^(\s*values\(")([-0-9.]+)("\);)$} {
      if {$check ne ""} {
        lassign [lrange $match 1 end] head value tail
        set key [list $pin $related $check $edge]
        if {[dict exists $derated $key] && [dict exists $underated $key]} {
          set shift [expr {[dict get $underated $key] - [dict get $derated $key]}]
          set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
          dict set folded $key $shift
        } else {
          lappend unfolded $key
        }
      }
    }
  }
  lappend output $line
}
if {[llength $unfolded] > 0} {
  stage_error "no path to take the derates from for [join $unfolded {, }]"
}
set channel [open $view w]
puts -nonewline $channel [join $output "\n"]
close $channel
set shifts [dict values $folded]
puts [format "Derates added to %d setup and hold values, from %+.3f to %+.3f ns" [llength $shifts] \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
puts "Timing view written to $view"
