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
corner_slacks "before" $summary

set violations 0
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0.0} {
      incr violations
    }
  }
}
if {$violations == 0} {
  puts "No setup or hold violation, the routed database passes unchanged"
  write_db [file join $stage_dir 5_eco.odb]
  exit
}

# Record each net's pins, so that rewired nets can be found after the repair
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
set pins_before [net_pins]

# Lock the placed cells, so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair setup by sizing and pin swaps alone, then hold, on the extracted
# parasitics. Rebuffering needs each net's global route, which no longer
# matches a routed database (RSZ-0074).
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap" -verbose
repair_timing -hold -hold_margin 0.08 -verbose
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
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[catch {check_placement -verbose} message]} {
  stage_error "check_placement: $message"
}
global_connect
check_supplies

write_db [file join $stage_dir 5_eco.odb]
puts "ECO written to [file join $stage_dir 5_eco.odb], [detailed_route_num_drvs] router violations"
