# t2_estimator timing ECO on the routed database

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir eco]
file mkdir $stage_dir
set summary [file join $stage_dir eco_summary.rpt]
file delete $summary

# Read the routed database with its extracted parasitics, one file a corner
read_stage [file join $build_dir route 5_route.odb]
set block [ord::get_db_block]
read_spef -corner slow [file join $build_dir route 5_route_slow.spef]
read_spef -corner fast [file join $build_dir route 5_route_fast.spef]

# Read the constraints again with the parasitics in. The port budgets count
# from the mean clock arrival at the registers, which the SDC takes when it is
# read, and without parasitics that arrival is early: on run 019's final
# database fft_carrier[8] to fft_ready read +0.06 ns that way and -0.04 ns
# after the parasitics, as sign-off found.
read_constraints
free_scan_enable

# Time the scan inputs and outputs as the shift mode does, so that hold
# repair covers the paths into the first flop of each chain too. The
# functional constraints leave them out.
sta::unset_path_exceptions -from [get_ports scan_in*]
sta::unset_path_exceptions -to [get_ports scan_out*]
corner_slacks "before" $summary

set pins_before [net_pins]

# Record each cell's master, so that resized cells can be found
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Move register clock pins with a slow edge onto the nearest leaf net of
# their tree. The tree builder leaves a few registers on trunk nets, whose
# far end can exceed sign-off's 150 ps at the typical corner. 0.16 ns at the
# slow corner is about 130 ps at the typical one. The SRAM clock pins stay
# where the clock tree stage hung them.
set max_clock_slew 0.16

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaves $net
  }
}

foreach clock_pin [all_registers -clock_pins] {
  if {[get_property $clock_pin slew_max] <= $max_clock_slew} {
    continue
  }
  set iterm [lindex [sta::sta_to_db_pin $clock_pin] 0]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set nearest "NULL"
  set nearest_distance 1e12
  foreach leaf $leaves {
    if {[tree_name [$leaf getName]] ne [tree_name [$old_net getName]] || [llength [$leaf getITerms]] >= 8} {
      continue
    }
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq "NULL"} {
    stage_error "no leaf net of [$old_net getName] can take [get_full_name $clock_pin]"
  }
  $iterm disconnect
  $iterm connect $nearest
  puts [format "Moved %s from %s to %s, %.1f um from its buffer" [get_full_name $clock_pin] [$old_net getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}

# Size up the drivers of nets over their slew or capacitance limit, on the
# extracted parasitics, which sign-off's maximum RC matches. A larger driver
# keeps the routed wire, where new buffers would be placed by wire-load
# models. Drivers within 10% of a limit are sized up too.
proc larger_cell {master} {
  if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells */${family}_*] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> other] && $other > $size && ![get_property $cell dont_use]} {
      lappend sizes $other
    }
  }
  if {[llength $sizes] == 0} {
    return ""
  }
  return ${family}_[lindex [lsort -integer $sizes] 0]
}

proc near_limit_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)} $line -> name limit value]
        && $value > 0.9 * $limit} {
      lappend pins $name
    }
  }
  return $pins
}

# Find the drivers in the database, since get_pins reads bus brackets as a
# pattern. The database keeps instance names with escaped brackets.
proc electrical_drivers {{macros 0}} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name [near_limit_pins] {
    regexp {^(.*)/([^/]+)$} $name -> inst_name term_name
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      stage_error "no instance $inst_name in the database"
    }
    set net [[$inst findITerm $term_name] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] isBlock] == $macros} {
        set driver_name [string map {\\[ [ \\] ]} [$driver getName]]
        lappend drivers [expr {$macros ? "$driver_name/[[$iterm getMTerm] getName]" : $driver_name}]
      }
    }
  }
  return [lsort -unique $drivers]
}

# Buffer the SRAM outputs near their capacitance limit at the pin, since a
# macro cannot be sized. The table's read bus is long and has the slack.
set buffered 0
foreach name [electrical_drivers 1] {
  regexp {^(.*)/([^/]+)$} $name -> inst_name term_name
  set iterm [[$block findInst [string map {[ \\[ ] \\]} $inst_name]] findITerm $term_name]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location $location \
    -buffer_name eco_macro_buffer_$buffered -net_name eco_macro_net_$buffered
  puts "Buffered $name at ($location) um"
  incr buffered
}

# Size the cells near a slew or capacitance limit, and keep those that have
# no larger size for a buffer at their pin after the setup repair. Left
# alone, run 032's two sg13g2_nor2_2 drivers of 1 mm wires failed sign-off's
# capacitance limit with 308 and 304 fF against 300.
set unsized_drivers [dict create]
for {set round 0} {$round < 3} {incr round} {
  set drivers [electrical_drivers]
  if {[llength $drivers] == 0} {
    break
  }
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    set larger [larger_cell $master]
    if {$larger eq ""} {
      puts "No larger cell than $master for $name"
      foreach iterm [[$block findInst [string map {[ \\[ ] \\]} $name]] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set unsized_drivers $iterm $name
        }
      }
      continue
    }
    replace_cell $name $larger
    puts "Sized $name from $master to $larger"
  }
}

# Repair setup by sizing alone. Rebuffering for setup needs each net's
# global route, which no longer matches a routed database (RSZ-0074). Pin
# swaps are left out: a swapped pin loses its node in the extracted
# parasitics, so the session takes the wire to it as zero. On run 020's
# routed database the three swaps of that ECO read +0.031 ns on the path to
# frequency_sum[28] in the session, and sign-off read -0.044 ns on it. The
# 0.05 ns of margin covers the rerouting after the repair and the antenna
# diodes, which cost run 019 0.048 ns on its worst path.
set setup_margin 0.05
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -verbose

# Buffer the output of each gate that has no larger size and drives a slow
# edge on a path within 0.1 ns of the margin, since sizing cannot speed that
# stage. On run 020's final database an sg13g2_xnor2_1 drove 0.122 pF with a
# 1.56 ns edge and took 1.24 ns of the path that missed. The buffer stands at
# the driver's pin and takes over the loads and the routed wire. This is done
# after the setup repair, since the session keeps the extracted wire on the
# driver's net and gives the buffer's new net none, so its slack on these
# paths is not trusted until sign-off extracts again.
set slow_stage_slew 0.5
set slow_drivers [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$setup_margin + 0.1}] \
                -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
        || [get_property $pin slew_max] <= $slow_stage_slew} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [larger_cell [$master getName]] eq "" && ![dict exists $slow_drivers $iterm]} {
      dict set slow_drivers $iterm $pin
      puts [format "Slow stage %s (%s): %.3f ns edge on a path with %.3f ns of slack" [get_full_name $pin] \
        [$master getName] [get_property $pin slew_max] [get_property $path slack]]
    }
  }
}
set stage_nets [dict create]
dict for {iterm pin} $slow_drivers {
  dict set stage_nets $iterm [get_nets -of_objects $pin]
}
dict for {iterm name} $unsized_drivers {
  if {![dict exists $stage_nets $iterm]} {
    puts "Electrical stage $name/[[$iterm getMTerm] getName]: near its limit with no larger size"
    dict set stage_nets $iterm [get_nets [[$iterm getNet] getName]]
  }
}
set stage_buffers 0
dict for {iterm net} $stage_nets {
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location $location \
    -buffer_name eco_stage_buffer_$stage_buffers -net_name eco_stage_net_$stage_buffers
  incr stage_buffers
}
puts "Buffered $stage_buffers slow and electrical stages"

repair_timing -hold -hold_margin 0.08 -verbose

# Lock every cell that the repairs left alone, so that only new and resized
# cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed, moved or were resized
set rewired 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
puts "Rerouting $rewired nets"
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_eco.rpt]

# Detailed route with antenna repair
route_in_detail $stage_dir eco

# Fill again
fill_and_check

write_db [file join $stage_dir 5_eco.odb]
puts "ECO written to [file join $stage_dir 5_eco.odb], [detailed_route_num_drvs] router violations"
