# Clock arrival at the port registers

source [file join [file dirname [info script]] .. flow stages.tcl]

set stage_dir [file join $build_dir final]
set corner $::env(PORT_CLOCK_CORNER)
if {$corner ni {slow fast}} {
  stage_error "PORT_CLOCK_CORNER must be slow or fast"
}

# Read this corner's views alone, as the timing views are written
source [file join $build_dir synth views.tcl]
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach library $libraries {
  read_liberty $library
}
read_db [file join $stage_dir 6_final.odb]
set ::clock_tree_built 1
read_constraints
read_spef [file join $stage_dir 6_final_$corner.spef]

# Clock pins of the registers that a port group reaches or is reached from
proc port_registers {pattern direction} {
  set ports [get_ports -filter "direction == $direction" $pattern]
  if {[llength $ports] == 0} {
    stage_error "no $direction port matches $pattern"
  }
  set path_args [list -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports {*}$path_args]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $ports {*}$path_args]
    set side startpoint
  }
  set clock_pins {}
  foreach path $paths {
    set cell [get_cells -of_objects [get_property $path $side]]
    lappend clock_pins {*}[lmap pin [get_pins -of_objects $cell -filter "is_clock"] {get_full_name $pin}]
  }
  return [lsort -unique $clock_pins]
}

# Insertion delay and spread of each port group, against the clock's mean
# over the same registers that the port budgets count from
set groups {
  fft_inputs    fft_*      input  clk_dsp
  fft_ready     fft_ready  output clk_dsp
  estimates     est_*      output clk_dsp
  samples       smp_*      input  clk_dsp
  p1_results    p1_*       output clk_dsp
  ring_in       ring_in_*  input  clk_ring
  ring_out      ring_out_* output clk_ring
}
set lines [list [format "%-11s %-8s %9s %9s %9s %9s %9s" Ports Clock Registers "Min (ns)" "Mean (ns)" "Max (ns)" "Spread"]]
foreach {name pattern direction clock} $groups {
  set arrivals {}
  foreach pin [port_registers $pattern $direction] {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    stage_error "no register found at $pattern"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "%-11s %-8s %9d %9.3f %9.3f %9.3f %9.3f" $name $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

set report [file join $stage_dir port_clocks_$corner.rpt]
set channel [open $report w]
puts $channel "Clock arrival at the registers of each port group, $corner corner, extracted parasitics"
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "Report written to $report"
