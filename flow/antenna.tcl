# t2_estimator antenna diodes from the stricter deck

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir antenna]
file mkdir $stage_dir

read_stage [file join $build_dir eco 5_eco.odb]
set block [ord::get_db_block]

# Check the ECO's layout with the stricter deck
# The flow's own antenna check counts the driver's diffusion as protection
# wherever the router joins it, so a few long nets pass there and fail here.
write_def [file join $stage_dir 5_eco.def]
stream_gds [file join $stage_dir 5_eco.def] [file join $stage_dir 5_eco.gds]
set gates_file [file join $stage_dir antenna_gates.txt]
file delete $gates_file
catch {exec bash [file join $project_root scripts antenna_strict.sh] [file join $stage_dir 5_eco.gds] $stage_dir \
  >@ stdout 2>@ stderr}
if {![file exists $gates_file]} {
  stage_error "the stricter antenna deck gave no gate list"
}

# Find the inputs that may feed each marked gate area. In a standard cell the
# gate belongs to the input whose pin shape lies nearest to it. Inside an
# SRAM the deck marks a gate of the macro's own layout, which is not traced
# back to a pin here, and the pins stand 0.51 um apart: on run 021 a diode on
# the nearest pin alone left three such gates at their ratios (207.7 on
# u_bank0, 239.5 on u_bank3, 210.3 on u_weight_table). The gate most likely
# lay on a neighbouring pin's net, such as A_BIST_ADDR[6] beside A_ADDR[6];
# the SRAM's layout was not traced to tell. A macro's gate therefore gets a
# diode on every input pin within macro_pin_reach in x of it.
set macro_pin_reach 3.5
proc inputs_at {block x y} {
  global macro_pin_reach
  set dbu [$block getDbUnitsPerMicron]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$point_x < [$box xMin] || $point_x > [$box xMax] || $point_y < [$box yMin] || $point_y > [$box yMax]} {
      continue
    }
    set best ""
    set best_distance 0
    set near {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $point_x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
      if {$distance <= $macro_pin_reach * $dbu} {
        lappend near $iterm
      }
    }
    if {$best ne ""} {
      if {[[$inst getMaster] isBlock] && [llength $near] > 0} {
        return $near
      }
      return [list $best]
    }
  }
  return {}
}

set inputs [dict create]
set channel [open $gates_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line x y ratio
  set iterms [inputs_at $block $x $y]
  if {[llength $iterms] == 0} {
    stage_error "no cell input at the marked gate ($x, $y)"
  }
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set inputs $name $iterm
    puts "Gate area at ($x, $y) um, ratio $ratio: $name on net [[$iterm getNet] getName]"
  }
}
close $channel

if {[dict size $inputs] == 0} {
  puts "No gate marked, the ECO database stands"
  write_db [file join $stage_dir 5_antenna.odb]
  exit
}

# Place a diode beside each marked input pin and join it to the input's net
remove_fillers
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set count 0
set nets {}
dict for {name iterm} $inputs {
  set inst [$iterm getInst]
  set diode [odb::dbInst_create $block $diode_master strict_antenna_$count]
  set pin_box [$iterm getBBox]
  $diode setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  lappend nets [$iterm getNet]
  puts "Diode strict_antenna_$count at $name"
  incr count
}
global_connect
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Route the changed nets again, then fill
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_antenna.rpt]
route_in_detail $stage_dir antenna
fill_and_check

write_db [file join $stage_dir 5_antenna.odb]
puts "Antenna stage written to [file join $stage_dir 5_antenna.odb] with $count diodes,\
  [detailed_route_num_drvs] router violations"
