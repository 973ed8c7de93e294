# Placed-design check against the floorplan and scan targets

source [file join [file dirname [info script]] .. flow settings.tcl]

set project_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database [file join $project_root build $design_name place 3_place.odb]
}
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Outline
set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
set core_ok [expr {abs([lindex $core 2] - [lindex $core 0] - $core_width) < 0.01 && abs([lindex $core 3] - [lindex $core 1] - $core_height) < 0.01}]
set die_ok [expr {abs([lindex $die 2] - $core_width - 2 * $die_margin_x) < 0.01 && abs([lindex $die 3] - $core_height - 2 * $die_margin_y) < 0.01}]
set ratio [expr {([lindex $die 2] - [lindex $die 0]) / ([lindex $die 3] - [lindex $die 1])}]
set ratio_ok [expr {abs($ratio - 5.0) < 0.005}]
result outline [expr {$core_ok && $die_ok && $ratio_ok}] [format "core %.2f x %.2f um, die %.2f x %.2f um, %.4f:1" \
  [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}] [lindex $die 2] [lindex $die 3] $ratio]

# Macro positions and orientations
set macros {}
set macro_errors {}
foreach {name row west orientation} $macro_table {
  set inst "NULL"
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] isBlock] && [regexp "^$name\[./\]u_macro\$" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq "NULL"} {
    lappend macro_errors "$name missing"
    continue
  }
  set box [box_of [$inst getBBox]]
  dict set macros $name $box
  set expected_y [expr {$row eq "north" ? [lindex $core 3] - ([lindex $box 3] - [lindex $box 1]) : [lindex $core 1]}]
  if {[$inst getOrient] ne $orientation} {
    lappend macro_errors "$name is [$inst getOrient], not $orientation"
  }
  if {abs([lindex $box 0] - [lindex $core 0] - $west) > 0.01 || abs([lindex $box 1] - $expected_y) > 0.01} {
    lappend macro_errors [format "%s at %.2f %.2f" $name [lindex $box 0] [lindex $box 1]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_errors "$name is not fixed"
  }
}
result macros [expr {[llength $macro_errors] == 0}] \
  [expr {[llength $macro_errors] ? [join $macro_errors ", "] : "[dict size $macros] at their rows, edges and orientations"}]

# Utilization of the core by cells and macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $max_placed_utilization && $unplaced == 0}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), at most %.1f%%, %d unplaced" \
    $utilization $cell_area $macro_area $max_placed_utilization $unplaced]

# Keep-outs: no cell in a macro halo, and only registers, buffers and the
# repair's delay cells and antenna diodes in the bank bands
set halo_cells 0
set band_cells 0
set halos [dict map {name box} $macros {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $macro_halo_x + 0.01}] [expr {$y0 - $macro_halo_y + 0.01}] [expr {$x1 + $macro_halo_x - 0.01}] [expr {$y1 + $macro_halo_y - 0.01}]
}]
set bands {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend bands [box_of [$blockage getBBox]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [box_of [$inst getBBox]]
  dict for {name halo} $halos {
    if {[overlaps $box $halo]} {
      incr halo_cells
    }
  }
  if {[$master isSequential] || [regexp {^sg13g2_(buf|inv|tie|dlygate|antenna)} [$master getName]]} {
    continue
  }
  foreach band $bands {
    if {[overlaps $box $band]} {
      incr band_cells
    }
  }
}
result keepouts [expr {$halo_cells == 0 && $band_cells <= $max_blockage_logic_cells && [llength $bands] == [llength $bank_banks] + 1}] \
  "$halo_cells cells in macro halos, $band_cells logic cells in [llength $bands] soft blockages (at most $max_blockage_logic_cells)"

# Pin sides and order from the pin-order files
set pin_errors {}
set pin_count 0
set die_x1 [lindex $die 2]
set die_y1 [lindex $die 3]
foreach {file edge} {fft_order.txt north est_order.txt south west_order.txt west east_order.txt east} {
  set channel [open [file join $project_root flow pins $file]]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $channel
  set previous -1.0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend pin_errors "$name missing"
      continue
    }
    incr pin_count
    set box [box_of [[lindex [$bterm getBPins] 0] getBBox]]
    lassign $box x0 y0 x1 y1
    switch $edge {
      north { set on_edge [expr {abs($y1 - $die_y1) < 0.01}]; set along $x0 }
      south { set on_edge [expr {abs($y0) < 0.01}]; set along $x0 }
      west  { set on_edge [expr {abs($x0) < 0.01}]; set along $y0 }
      east  { set on_edge [expr {abs($x1 - $die_x1) < 0.01}]; set along $y0 }
    }
    if {!$on_edge} {
      lappend pin_errors "$name off the $edge edge"
    }
    if {$along <= $previous} {
      lappend pin_errors "$name out of order"
    }
    set previous $along
  }
}
set port_count [llength [$block getBTerms]]
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$pin_count != $signal_ports} {
  lappend pin_errors "$pin_count pins in the order files against $signal_ports signal ports"
}
result pins [expr {[llength $pin_errors] == 0}] \
  [expr {[llength $pin_errors] ? [join [lrange $pin_errors 0 9] ", "] : "$pin_count pins on their edges in file order"}]

# Scan flops and chains
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[string match sg13g2_sdf* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr plain_flops
  }
}
# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# The next flop of a chain on a net, or the scan output, looking through
# the buffers and delay cells that port buffering and repair inserted
proc chain_next {net out_port {depth 0}} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $out_port] >= 0} {
    return [list end {}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set found [chain_next [[$inst findITerm X] getNet] $out_port [expr {$depth + 1}]]
        if {[lindex $found 0] ne "none"} {
          return $found
        }
      }
    }
  }
  return [list none {}]
}

set chain_errors {}
set chained 0
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_port "scan_out\[$index\]"
  set expected [expr {$index == 7 ? "clk_ring" : "clk_dsp"}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    lassign [chain_next $net $out_port] kind flop
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$kind eq "none"} {
      break
    }
    incr length
    set clock [clock_root [$flop findITerm CLK]]
    if {$clock ne $expected} {
      lappend chain_errors "[$flop getName] in chain $index is clocked from '$clock'"
    }
    set net [[$flop findITerm Q] getNet]
  }
  if {!$ended} {
    lappend chain_errors "chain $index does not reach $out_port"
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != [llength $scan_flops]} {
  lappend chain_errors "$chained of [llength $scan_flops] scan flops in chains"
}
result scan [expr {$plain_flops == 0 && [llength $scan_flops] > 0 && [llength $chain_errors] == 0}] \
  "[llength $scan_flops] scan flops, $plain_flops plain flops, chain lengths $lengths[expr {[llength $chain_errors] ? ", [join [lrange $chain_errors 0 4] {, }]" : ""}]"

# Routing layers
set tech [ord::get_db_tech]
set layer_errors {}
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {[$block getMinRoutingLayer] != $lowest || [$block getMaxRoutingLayer] != $highest} {
  lappend layer_errors "signal layers set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend layer_errors "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      } elseif {$level < $lowest || $level > $highest} {
        lappend layer_errors "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        lappend layer_errors "[$net getName] has TopMetal2"
        break
      }
    }
  }
}
result layers [expr {[llength $layer_errors] == 0}] \
  [expr {[llength $layer_errors] ? [join [lsort -unique [lrange $layer_errors 0 9]] ", "] : "signals on $min_routing_layer to $max_routing_layer, supply pins on TopMetal1, no TopMetal2"}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
