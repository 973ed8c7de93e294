# Spare cell groups

# One group holds a scan flop with reset and the common gates, every input
# on the group's own tie-low cell and every output open. Clock and reset are
# tied too, so the flop sits in reset and stays off the scan chains until a
# metal change connects it.
set spare_kinds {
  flop  sg13g2_sdfrbpq_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  and2  sg13g2_and2_1
  or2   sg13g2_or2_1
  inv   sg13g2_inv_1
  mux2  sg13g2_mux2_1
  buf   sg13g2_buf_1
}

# Group centres on a hexagonal grid: five rows, the outer two 60 um inside
# the core's edges, and about 255 um between groups, alternate rows offset
# by half a pitch and ending at the core's sides. No point of the core is
# then more than about 148 um from a centre. A centre that falls on an SRAM
# or its halo moves to the nearest free edge.
set spare_rows 5
set spare_pitch_x 260.0
set spare_edge_y 60.0
set spare_reach 147.0

proc spare_centres {} {
  global spare_rows spare_pitch_x spare_edge_y macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch_x))}]
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0 - 2 * $spare_edge_y) / ($spare_rows - 1)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo_x - 2}] \
                          [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y - 2}] \
                          [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo_x + 2}] \
                          [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y + 2}]]
    }
  }
  set centres {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    set row_y [expr {$y0 + $spare_edge_y + $row * $pitch_y}]
    set count [expr {$row % 2 ? $columns + 1 : $columns}]
    for {set column 0} {$column < $count} {incr column} {
      set x [expr {$x0 + ($row % 2 ? $column : $column + 0.5) * $pitch_x}]
      set x [expr {min(max($x, $x0 + 10), $x1 - 10)}]
      set y $row_y
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set best {}
          foreach {dx dy} [list [expr {$bx0 - $x}] 0 [expr {$bx1 - $x}] 0 0 [expr {$by0 - $y}] 0 [expr {$by1 - $y}]] {
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {$nx < $x0 + 10 || $nx > $x1 - 10 || $ny < $y0 + 10 || $ny > $y1 - 10} {
              continue
            }
            if {$best eq {} || abs($dx) + abs($dy) < [lindex $best 2]} {
              set best [list $nx $ny [expr {abs($dx) + abs($dy)}]]
            }
          }
          if {$best ne {}} {
            lassign $best x y
          }
        }
      }
      lappend centres [list $x $y]
    }
  }

  # Add a centre at the logic cell farthest from every centre, until none
  # lies beyond the reach, since moved centres leave gaps beside the SRAMs
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antenna|tie)} [$master getName]]} {
      continue
    }
    if {[llength [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]] == 0} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  global spare_reach
  while 1 {
    set farthest {}
    set farthest_distance 0
    foreach cell $cells {
      lassign $cell x y
      set nearest 1e12
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
          if {$nearest <= $spare_reach} {
            break
          }
        }
      }
      if {$nearest > $farthest_distance} {
        set farthest $cell
        set farthest_distance $nearest
      }
    }
    if {$farthest_distance <= $spare_reach} {
      break
    }
    puts [format "Spare centre added at (%.1f, %.1f) um, %.1f um from the others" {*}$farthest $farthest_distance]
    lappend centres $farthest
  }
  return $centres
}

proc add_spare_groups {} {
  global spare_kinds
  set block [ord::get_db_block]
  set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  set insts {}
  set group 0
  foreach centre [spare_centres] {
    lassign $centre x y
    set tie [odb::dbInst_create $block [master_of sg13g2_tielo] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L_LO] connect $tie_net
    lappend insts $tie
    foreach {kind master} $spare_kinds {
      set inst [odb::dbInst_create $block [master_of $master] spare_${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isSpecial]} {
          $iterm connect $tie_net
        }
      }
      lappend insts $inst
    }
    # Join the supplies here, since global_connect skips dont_touch cells
    foreach inst [lrange $insts end-8 end] {
      foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {[dict exists $supplies $type]} {
          $iterm connect [dict get $supplies $type]
        }
      }
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr group
  }
  puts "Added $group spare groups of [expr {[llength $spare_kinds] / 2}] cells and a tie cell each"
  return $insts
}
