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

# Routed length of the nets on one path
proc path_length {path_end} {
  set nets {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  set length 0
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  return [microns $length]
}

set buses {bank0_rdata u_bank0 bank1_rdata u_bank1 bank2_rdata u_bank2 bank3_rdata u_bank3 table_rdata u_weight_table}
set channel [open $report w]
puts $channel "Buses from the bank-side registers to the center registers of [file tail $database]"
puts $channel "Setup at the slow corner, hold at the fast corner, on extracted parasitics.\n"
puts $channel [format "%-12s %5s %12s %12s %10s %10s  %s" Bus Bits "Routed (um)" "DOUT (um)" "Setup (ns)" "Hold (ns)" "Worst setup path"]
set details {}
foreach {bus wrapper} $buses {
  set macro [macro_inst $wrapper]
  set box [$macro getBBox]
  set pin_y [microns [expr {[$macro getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]]
  set bits 0
  set longest 0.0
  set farthest 0.0
  set worst_setup 1e9
  set worst_hold 1e9
  set worst_path ""
  dict for {register pin_x} [bank_registers $wrapper] {
    set clock_pin [get_pins [string map {\\ ""} [$register getName]]/CLK]
    set setup_end [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes slow -group_path_count 1] 0]
    set hold_end [lindex [find_timing_paths -from $clock_pin -path_delay min -scenes fast -group_path_count 1] 0]
    if {$setup_end eq "" || $hold_end eq ""} {
      continue
    }
    incr bits
    set endpoint [get_full_name [get_property $setup_end endpoint]]
    set center_name [get_name [get_cells -of_objects [get_property $setup_end endpoint]]]
    set center [$block findInst $center_name]
    if {$center eq "NULL"} {
      set center [$block findInst [string map {\[ \\\[ \] \\\]} $center_name]]
    }
    lassign [inst_center $center] center_x center_y
    set distance [expr {abs($center_x - $pin_x) + abs($center_y - $pin_y)}]
    set length [path_length $setup_end]
    set setup [get_property $setup_end slack]
    set hold [get_property $hold_end slack]
    set farthest [expr {max($farthest, $distance)}]
    set longest [expr {max($longest, $length)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set worst_path "[$register getName] to $endpoint"
    }
    lappend details [format "%-12s %-60s %-70s %8.1f %8.1f %7.3f %7.3f" $bus [$register getName] $endpoint $length $distance $setup $hold]
  }
  if {$bits == 0} {
    stage_error "no bus registers found for $bus"
  }
  set line [format "%-12s %5d %12.1f %12.1f %10.3f %10.3f  %s" $bus $bits $longest $farthest $worst_setup $worst_hold $worst_path]
  puts $channel $line
  puts $line
}
puts $channel "\nRouted: longest routed length of the nets on one bit's path, bank-side register to center register."
puts $channel "DOUT: Manhattan distance from the farthest DOUT pin to its center register.\n"
puts $channel [format "%-12s %-60s %-70s %8s %8s %7s %7s" Bus "Bank-side register" "Center register pin" Routed DOUT Setup Hold]
puts $channel [join $details "\n"]
close $channel
puts "Bus report written to $report"
