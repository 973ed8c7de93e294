# t2_estimator functional patch on the released database

source [file join [file dirname [info script]] stages.tcl]
package require json

set stage_dir [file join $build_dir patch]
file mkdir $stage_dir
set base_db $::env(PATCH_BASE)
set patch [json::json2dict [read [open [file join $stage_dir patch.json]]]]

read_stage $base_db
set block [ord::get_db_block]

set pins_before [net_pins]

remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# Note the cells that drove nothing before the patch. The clock trees' dummy
# loads are among them by design, and the sweep below leaves them.
proc drives_nothing {inst} {
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $outputs] == 0} {
    return 0
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

set idle_before [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
  }
}
puts "[dict size $idle_before] released cells drove nothing before the patch"

# Find registers and SRAMs by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_s?dfr|sg13g2_slgcp|sg13g2_dll|RM_)} $master]} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name "" name
    dict set registers $name $inst
  }
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stage_error "no master $name"
  }
  return $master
}

proc register_pin {register pin} {
  global registers
  if {![dict exists $registers $register]} {
    stage_error "no register $register in the released database"
  }
  set iterm [[dict get $registers $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_error "register $register has no pin $pin"
  }
  return $iterm
}

# Net of the database that carries a signal of the patch. A port is read
# behind its input buffer, where the released loads are.
set patch_nets [dict create]
set ties 0
proc patch_net {key} {
  global block patch_nets ties
  if {[dict exists $patch_nets $key]} {
    return [dict get $patch_nets $key]
  }
  switch -glob -- $key {
    state:* -
    pin:* {
      regexp {^[a-z]+:(.*)/([^/]+)$} $key -> register pin
      set net [[register_pin $register $pin] getNet]
    }
    port:* {
      set bterm [$block findBTerm [string range $key 5 end]]
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
    }
    net:* {
      set net [odb::dbNet_create $block "patch_[string trim [string range $key 4 end] _]"]
    }
    const:* {
      set high [string match {*1} $key]
      set tie [odb::dbInst_create $block [master_of [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]] patch_tie_$ties]
      set net [odb::dbNet_create $block patch_tie_net_$ties]
      [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
      incr ties
      return $net
    }
    default {
      stage_error "unknown signal $key"
    }
  }
  if {$net eq "NULL"} {
    stage_error "no net carries $key"
  }
  dict set patch_nets $key $net
  return $net
}

# Add the new registers as scan flops
set new_insts {}
dict for {register entry} [dict get $patch new_registers] {
  set master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} [dict get $entry master]]
  set inst [odb::dbInst_create $block [master_of $master] [string map {[ \\[ ] \\]} [dict get $entry instance]]]
  dict set registers $register $inst
  set q_net [odb::dbNet_create $block [string map {[ \\[ ] \\]} [dict get $entry pins Q]]]
  [$inst findITerm Q] connect $q_net
  lappend new_insts $inst
  puts "Added register $register ($master)"
}

# Add the gates of the changed cones
foreach gate [dict get $patch gates] {
  set inst [odb::dbInst_create $block [master_of [dict get $gate master]] "patch_[string trim [dict get $gate name] _]"]
  dict for {pin key} [dict get $gate pins] {
    [$inst findITerm $pin] connect [patch_net $key]
  }
  lappend new_insts $inst
}
puts "Added [llength [dict get $patch gates]] gates"

# Move the changed and new register pins onto the patch's nets. A released
# register takes its new data through a buffer of the patch at its pin, so
# that the repair below can buffer the cone's nets without touching it.
set sinks {}
foreach connection [dict get $patch connections] {
  set iterm [register_pin [dict get $connection register] [dict get $connection pin]]
  set net [patch_net [dict get $connection net]]
  $iterm disconnect
  set inst [$iterm getInst]
  if {[dict exists $released [$inst getName]] && [dict get $connection pin] eq "D"} {
    set sink [odb::dbInst_create $block [master_of sg13g2_buf_2] patch_sink_[llength $sinks]]
    set sink_net [odb::dbNet_create $block patch_sink_net_[llength $sinks]]
    [$sink findITerm A] connect $net
    [$sink findITerm X] connect $sink_net
    $iterm connect $sink_net
    $sink setLocation {*}[$inst getLocation]
    $sink setPlacementStatus PLACED
    lappend sinks $sink
  } else {
    $iterm connect $net
  }
  puts "Connected [dict get $connection register]/[dict get $connection pin] to [[$iterm getNet] getName]"
}

# Remove the gates that drive nothing any more. Antenna diodes count as no
# load, and go with their net's driver.

proc sweep_dead {} {
  global idle_before
  set block [ord::get_db_block]
  set removed {}
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^sg13g2_(s?dfr|dll|slgcp|fill|decap|antenna)} [$master getName]]
          || [dict exists $idle_before [$inst getName]]} {
        continue
      }
      if {[drives_nothing $inst]} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      lappend removed "[$inst getName] [[$inst getMaster] getName]"
      set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] ? [$iterm getNet] : [continue]}}]
      odb::dbInst_destroy $inst
      foreach net $nets {
        set loads [lmap iterm [$net getITerms] {expr {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
        if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
          foreach iterm [$net getITerms] {
            lappend removed "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $net
        }
      }
    }
  }
  return $removed
}
set removed [sweep_dead]
set channel [open [file join $stage_dir removed_cells.txt] w]
puts $channel [join [lsort $removed] "\n"]
close $channel
puts "Removed [llength $removed] cells that drove nothing"
foreach entry [lsort $removed] {
  puts "  removed $entry"
}

# Stand each new cell at the mean of the pins it connects, new pins taken
# from the last round, so that a cone gathers between its registers
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spot [dict create]
foreach inst $new_insts {
  dict set spot $inst {}
}
for {set round 0} {$round < 10} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $spot $other_inst]} {
          if {[dict get $spot $other_inst] ne {}} {
            lassign [dict get $spot $other_inst] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [pin_centre $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set next $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      dict set next $inst [dict get $spot $inst]
    }
  }
  set spot $next
}
# Pull each gate halfway toward the register that its cone feeds. The far
# registers' nets then carry the long wires, and the paths from the ports,
# which have the least time, stay short.
set targets [dict create]
set queue {}
foreach connection [dict get $patch connections] {
  set key [dict get $connection net]
  if {![string match net:* $key]} {
    continue
  }
  set register [dict get $registers [dict get $connection register]]
  set place [expr {[dict exists $spot $register] ? [dict get $spot $register] : [pin_centre [$register findITerm [dict get $connection pin]]]}]
  lappend queue [list [dict get $patch_nets $key] $place]
}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net place
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![dict exists $spot $inst] || [dict exists $targets $inst]} {
      continue
    }
    dict set targets $inst $place
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] $place]
      }
    }
  }
}
dict for {inst place} $targets {
  if {[dict get $spot $inst] ne {} && $place ne {}} {
    lassign [dict get $spot $inst] x y
    lassign $place target_x target_y
    dict set spot $inst [list [expr {($x + $target_x) / 2}] [expr {($y + $target_y) / 2}]]
  }
}

foreach inst $new_insts {
  if {[dict get $spot $inst] eq {}} {
    stage_error "[$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}[dict get $spot $inst]
  $inst setPlacementStatus PLACED
}

lappend new_insts {*}$sinks

# Spare cells, in groups over the standard-cell area
source [file join $project_root flow spares.tcl]
set spare_insts [add_spare_groups]
lappend new_insts {*}$spare_insts

# Legalize the new cells with every released cell locked
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [dict get $released [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [dict get $released [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst $new_insts {
  if {[dict exists $spot $inst]} {
    lassign [dict get $spot $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
}
puts [format "Legalized %d new cells, the patch's farthest %.1f um from its spot" [llength $new_insts] [ord::dbu_to_microns $moved]]

# Hang the new registers on the nearest leaf of their clock tree, as the
# released registers are
foreach inst $new_insts {
  if {![string match sg13g2_sdfr* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  set tree [tree_name [[$iterm getNet] getName]]
  lassign [pin_centre $iterm] x y
  set nearest "NULL"
  set nearest_distance 1e12
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [tree_name [$net getName]] ne $tree
        || [llength [$net getITerms]] >= 9} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [pin_centre $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest ne "NULL"} {
    $iterm disconnect
    $iterm connect $nearest
  }
  puts [format "Clocked %s from %s, %.1f um from its buffer" [$inst getName] [[$iterm getNet] getName] [ord::dbu_to_microns $nearest_distance]]
}

# Stitch each new register into the chain after its nearest scan flop of
# the same clock tree
foreach inst $new_insts {
  if {![string match sg13g2_sdfr* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set tree [tree_name [[[$inst findITerm CLK] getNet] getName]]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 1e12
  foreach other [$block getInsts] {
    if {$other eq $inst || [lsearch -exact $new_insts $other] >= 0 || ![string match sg13g2_sdfr* [[$other getMaster] getName]]} {
      continue
    }
    if {[tree_name [[[$other findITerm CLK] getNet] getName]] ne $tree} {
      continue
    }
    set q [[$other findITerm Q] getNet]
    set next "NULL"
    foreach load [$q getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set next $load
      }
    }
    if {$next eq "NULL"} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
      set best_next $next
    }
  }
  if {$best eq "NULL"} {
    stage_error "no chain can take [$inst getName]"
  }
  [$inst findITerm SCD] connect [[$best findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  $best_next disconnect
  $best_next connect [[$inst findITerm Q] getNet]
  puts "Stitched [$inst getName] after [$best getName], before [[$best_next getInst] getName]"
}
# Repair the patch on placement parasitics with every released cell
# dont_touch, so that only new cells are sized and only patch nets get
# buffers. The cones come from synthesis at the smallest sizes and without
# buffers; unrepaired, fft_valid to fft_ready missed setup by 3.7 ns on the
# extracted routing.

# Give the patch's loads on each released net a buffer of their own at the
# driver, so that the repair below never has to split a net whose loads it
# may not touch
set isolated 0
dict for {key net} $patch_nets {
  if {![string match state:* $key] && ![string match port:* $key]} {
    continue
  }
  set pins {}
  set others 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match patch_* [[$iterm getInst] getName]]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr others
    }
  }
  if {[llength $pins] == 0 || $others == 0 || $driver eq "NULL"} {
    continue
  }
  lassign [pin_centre $driver] x y
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins [get_pins $pins] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name patch_source_$isolated -net_name patch_source_net_$isolated
  incr isolated
}
puts "Buffered the patch's loads on $isolated released nets"

foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $pins_before [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
set_max_transition 0.4 [current_design]
repair_design -max_wire_length 400 -verbose
repair_timing -setup -setup_margin 0.1 -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
corner_slacks "patch repair" [file join $stage_dir patch_summary.rpt]
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
    if {[dict get $released [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [dict get $released [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
write_db [file join $stage_dir 1_patch.odb]

# Unroute every net whose pins changed, then route the patch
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
puts "Routing $rewired new or rewired nets"
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_patch.rpt]
route_in_detail $stage_dir patch
fill_and_check

file mkdir [file join $build_dir route]
write_db [file join $build_dir route 5_route.odb]
puts "Patch written to [file join $build_dir route 5_route.odb], [detailed_route_num_drvs] router violations"
