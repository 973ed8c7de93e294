# Bank and table bus report

source [file join [file dirname [info script]] .. flow stages.tcl]

set database [file join $build_dir final 6_final.odb]
if {[info exists ::env(BUS_DATABASE)]} {
  set database $::env(BUS_DATABASE)
}
set stem [file rootname $database]
set report $stem.buses.rpt
if {[info exists ::env(BUS_REPORT)]} {
  set report $::env(BUS_REPORT)
}

read_stage $database
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nets on one path
proc path_nets {path_end} {
  set nets {}
  foreach point [get_property $path_end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Detailed-route length of each net, from the router's own report. Some
# names carry escaped brackets, so the nets go in as objects and the names
# that come out are compared without escapes.
proc routed_lengths {nets file} {
  report_wire_length -net $nets -detailed_route -file $file
  set lengths [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line] tool name length
    dict set lengths [plain_name $name] $length
  }
  close $channel
  file delete $file
  return $lengths
}

set buses {bank0_rdata u_bank0 bank1_rdata u_bank1 bank2_rdata u_bank2 bank3_rdata u_bank3 table_rdata u_weight_table}
set records {}
set summaries {}
foreach {bus wrapper} $buses {
  set macro [macro_inst $wrapper]
  set box [$macro getBBox]
  set pin_y [microns [expr {[$macro getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]]
  set bits 0
  set farthest 0.0
  set worst_setup 1e9
  set worst_hold 1e9
  set worst_path ""
  dict for {register pin_x} [bank_registers $wrapper] {
    # Read each path before the next query, which frees it
    set clock_pin [get_pins [string map {\\ ""} [$register getName]]/CLK]
    set setup_end [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes slow -group_path_count 1] 0]
    if {$setup_end eq ""} {
      continue
    }
    set setup [get_property $setup_end slack]
    set endpoint_pin [get_property $setup_end endpoint]
    set endpoint [get_full_name $endpoint_pin]
    set center_name [get_name [get_cells -of_objects $endpoint_pin]]
    set nets [path_nets $setup_end]
    set hold_end [lindex [find_timing_paths -from $clock_pin -path_delay min -scenes fast -group_path_count 1] 0]
    if {$hold_end eq ""} {
      continue
    }
    set hold [get_property $hold_end slack]
    incr bits
    set center [$block findInst $center_name]
    if {$center eq "NULL"} {
      set center [$block findInst [string map {\[ \\\[ \] \\\]} $center_name]]
    }
    lassign [inst_center $center] center_x center_y
    set distance [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]
    lappend records [list $bus [$register getName] $endpoint $nets $distance $setup $hold]
    set farthest [expr {max($farthest, $distance)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set worst_path "[$register getName] to $endpoint"
    }
  }
  if {$bits == 0} {
    stage_error "no bus registers found for $bus"
  }
  dict set summaries $bus [list $bits $farthest $worst_setup $worst_hold $worst_path]
  puts "$bus: $bits bits"
}

# Sum the routed length of each bit's nets
set all_nets [lsort -unique [concat {*}[lmap record $records {lindex $record 3}]]]
set lengths [routed_lengths $all_nets $report.nets]
set longest [dict create]
set details {}
foreach record $records {
  lassign $record bus register endpoint nets distance setup hold
  set length 0.0
  foreach net $nets {
    set name [plain_name [get_full_name $net]]
    if {![dict exists $lengths $name]} {
      stage_error "no routed length for $name"
    }
    set length [expr {$length + [dict get $lengths $name]}]
  }
  if {![dict exists $longest $bus] || $length > [dict get $longest $bus]} {
    dict set longest $bus $length
  }
  lappend details [format "%-12s %-60s %-70s %8.1f %8.1f %7.3f %7.3f" $bus $register $endpoint $length $distance $setup $hold]
}

set channel [open $report w]
puts $channel "Buses from the bank-side registers to the center registers of [file tail $database]"
puts $channel "Setup at the slow corner, hold at the fast corner, on extracted parasitics.\n"
puts $channel [format "%-12s %5s %12s %12s %10s %10s  %s" Bus Bits "Routed (um)" "DOUT (um)" "Setup (ns)" "Hold (ns)" "Worst setup path"]
dict for {bus summary} $summaries {
  lassign $summary bits farthest worst_setup worst_hold worst_path
  set line [format "%-12s %5d %12.1f %12.1f %10.3f %10.3f  %s" $bus $bits [dict get $longest $bus] $farthest $worst_setup $worst_hold $worst_path]
  puts $channel $line
  puts $line
}
puts $channel "\nRouted: longest routed length of the nets on one bit's path, bank-side register to center register."
puts $channel "DOUT: Manhattan distance from the farthest DOUT pin to its center register.\n"
puts $channel [format "%-12s %-60s %-70s %8s %8s %7s %7s" Bus "Bank-side register" "Center register pin" Routed DOUT Setup Hold]
puts $channel [join $details "\n"]
close $channel
puts "Bus report written to $report"
