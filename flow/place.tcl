# t2_estimator placement

source [file join [file dirname [info script]] common.tcl]

set stage_dir [file join $build_dir place]
file mkdir $stage_dir

# Read the floorplan
puts "Reading the floorplan"
read_libraries
read_db [file join $build_dir floorplan 2_floorplan.odb]
read_constraints
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Pin the bank output registers in the band at their bank's DOUT pins, so that
# global placement builds the center logic around them
set bank_register_insts {}
foreach bank $bank_banks {
  set macro [macro_inst $bank]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y - $row_height}]
  } else {
    set y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y}]
  }
  set registers [bank_registers $bank]
  dict for {inst x} $registers {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set left [expr {$die_margin_x + round(($x - $width / 2.0 - $die_margin_x) / $site_width) * $site_width}]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend bank_register_insts $inst
  }
  puts [format "Pinned %d output registers of %s at y %.2f um" [dict size $registers] $bank $y]
}

# Pin each bank's head copies in the rows just outside its band, each flop at the DOUT pin of its bit
# Left to global placement, the copies of all four banks gather in one cluster in the channel, and the 64-bit
# words of every bank then cross to it and back (run 016). A copy holds words by slot, then lanes, then 20 bits.
set copy_lanes {}
set copy_tags {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_estimate\.u_bank_controller\.head_lane\[(\d)\]\[(\d+)\]} $name -> number flat]} {
    dict lappend copy_lanes $number [list $inst $flat]
  } elseif {[regexp {^u_estimate\.u_bank_controller\.head_tag\[(\d)\]\[(\d+)\]} $name -> number flat]} {
    dict lappend copy_tags $number [list $inst $flat]
  }
}

foreach bank $bank_banks {
  set macro [macro_inst $bank]
  set box [$macro getBBox]
  set number [string index $bank end]
  if {![dict exists $copy_tags $number] || ![dict exists $copy_lanes $number]} {
    stage_error "no head copies found for $bank"
  }
  set words [expr {[llength [dict get $copy_tags $number]] / 4}]
  set lanes [expr {[llength [dict get $copy_lanes $number]] / (20 * $words)}]

  set pin_x [dict create]
  foreach iterm [$macro getITerms] {
    if {[regexp {^A_DOUT\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      set pin_box [$iterm getBBox]
      dict set pin_x $bit [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }

  set places {}
  foreach item [dict get $copy_lanes $number] {
    lassign $item inst flat
    lappend places $inst [expr {$flat / (20 * $lanes)}] [expr {$flat % (20 * $lanes)}]
  }
  foreach item [dict get $copy_tags $number] {
    lassign $item inst flat
    lappend places $inst [expr {$flat / 4}] [expr {60 + $flat % 4}]
  }
  foreach {inst slot bit} $places {
    set row [expr {$bank_band_rows + $slot}]
    if {[$macro getOrient] eq "R0"} {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y - ($row + 1) * $row_height}]
    } else {
      set y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y + $row * $row_height}]
    }
    set x [dict get $pin_x $bit]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set left [expr {$die_margin_x + round(($x - $width / 2.0 - $die_margin_x) / $site_width) * $site_width}]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend bank_register_insts $inst
  }
  puts [format "Pinned %d head copy registers of %s (%d words of %d lanes) outside its band" \
    [expr {[llength $places] / 3}] $bank $words $lanes]
}

# Global placement
global_placement -density $place_density -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Order the scan flops of one clock in serpentine columns across the block
proc serpentine {insts} {
  global scan_column_width
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / $scan_column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Thread one chain from a scan input port to a scan output port
proc stitch_chain {chain in_port out_port} {
  global block
  set scan_enable [[$block findBTerm scan_en] getNet]
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $chain {
    foreach {pin net} [list SCE $scan_enable SCD $previous] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $previous
    }
  }

  # Replace the tie that held the scan output low
  set out [$block findBTerm $out_port]
  set held [$out getNet]
  $out disconnect
  if {$held ne "NULL"} {
    foreach iterm [$held getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$held getITerms]] == 0 && [llength [$held getBTerms]] == 0} {
      odb::dbNet_destroy $held
    }
  }
  $out connect $previous
}

# Stitch the scan chains by location: chains 0 to 6 share the clk_dsp flops and
# chain 7 takes the clk_ring flops, so that no chain crosses a domain. A chain
# never ends on a synchronizer's first stage, which would carry an unsynchronized
# value to its scan output. The database escapes the brackets in instance names
# and the timer does not, so names are compared without the escapes.
set scan_column_width 200.0
set ring_flops {}
set dsp_flops {}
set ring_names [lmap cell [all_registers -clock [get_clocks clk_ring] -cells] {get_full_name $cell}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string map {\\ ""} [$inst getName]] in $ring_names} {
    lappend ring_flops $inst
  } else {
    lappend dsp_flops $inst
  }
}
set dsp_order [serpentine $dsp_flops]
set dsp_chains 7
set chain_length [expr {([llength $dsp_order] + $dsp_chains - 1) / $dsp_chains}]
set chains {}
for {set index 0} {$index < $dsp_chains} {incr index} {
  lappend chains [lrange $dsp_order [expr {$index * $chain_length}] [expr {($index + 1) * $chain_length - 1}]]
}
lappend chains [serpentine $ring_flops]
set index 0
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  stitch_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"
  puts "Scan chain $index: [llength $chain] flops"
  incr index
}
check_constrained

# Release the bank registers for legalization
foreach inst $bank_register_insts {
  $inst setPlacementStatus PLACED
}

# Buffer the ports and repair slew, capacitance and fanout. Repair passes
# over a net that case analysis holds constant, so the scan enable and scan
# mode nets are freed first, or each stays one net of over 6,000 loads.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10

# Hold scan mode off again for the reports, which would otherwise time the
# reset pins through the synchronizers' scan bypass
set_case_analysis 0 [get_ports scan_mode]

# Detailed placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_error "check_placement: $message"
}
global_connect
check_supplies
check_macros

# Reports
estimate_parasitics -placement
set report [file join $stage_dir place_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
set bank_path_pins {}
foreach bank $bank_banks {
  lappend bank_path_pins [get_cells [[macro_inst $bank] getName]]
}
report_checks -path_delay max -through [get_pins -of_objects $bank_path_pins -filter "direction == output"] -group_path_count 4 -digits 3 >> $report
puts [format "Worst setup slack %.3f ns, hold %.3f ns, setup TNS %.1f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_design_area

write_db [file join $stage_dir 3_place.odb]
puts "Placement written to [file join $stage_dir 3_place.odb]"
