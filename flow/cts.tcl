# t2_estimator clock trees

source [file join [file dirname [info script]] stages.tcl]

set stage_dir [file join $build_dir cts]
file mkdir $stage_dir
set summary [file join $stage_dir cts_summary.rpt]
file delete $summary

read_stage [file join $build_dir place 3_place.odb] 0
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree. The tree builder would put the seven
# macros on a tree of their own, balanced apart from the registers that read them.
foreach {name row west orientation} $macro_table {
  [[macro_inst $name] findITerm A_CLK] disconnect
}

# Build both trees. Leaf clusters of 8 and buffers every 100 um keep every
# clock net within the library's fanout limit of 8.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

# Step from a clock net to the net that feeds its tree buffer or clock gate
proc feeding_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      return [list buffer [[$inst findITerm A] getNet]]
    }
    if {[string match sg13g2_slgcp_* $master]} {
      return [list gate [[$inst findITerm CLK] getNet]]
    }
  }
  return [list root "NULL"]
}

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Hang each SRAM clock pin two tree stages above the registers that capture
# its read data, so that the access starts two buffer delays before they are
# clocked. The lead also eases the SRAM input hold and costs only address
# setup, which has over 5 ns to spare. Where those registers sit behind a
# clock gate, hang it on the gate's own clock, since the SRAM must see every
# edge. Climb further while the net would exceed 8 loads.
set sram_lead_stages 2
foreach {name row west orientation} $macro_table {
  set macro [macro_inst $name]
  set leaves [dict create]
  dict for {register x} [bank_registers $name] {
    dict incr leaves [[$register findITerm CLK] getNet]
  }
  if {[dict size $leaves] == 0} {
    stage_error "no read-data registers found for $name"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set path [list $leaf]
  set ungated 0
  set net $leaf
  while {1} {
    lassign [feeding_net $net] kind net
    if {$net eq "NULL"} {
      break
    }
    lappend path $net
    if {$kind eq "gate"} {
      set ungated [expr {[llength $path] - 1}]
    }
  }
  set index [expr {min(max($ungated, $sram_lead_stages), [llength $path] - 1)}]
  while {$index < [llength $path] - 1 && [clock_loads [lindex $path $index]] >= 8} {
    incr index
  }
  set net [lindex $path $index]
  [$macro findITerm A_CLK] connect $net
  puts [format "Clock of %-17s on %s (%d loads), %d stages above %s" $name [$net getName] [clock_loads $net] $index [$leaf getName]]
}

# Legalize the tree buffers before timing repair, so that repair sees their
# final places
detailed_placement

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
free_scan_enable
check_constrained
estimate_parasitics -placement
corner_slacks "tree" $summary

# Repair setup first, then hold at both corners. Routing moved clock
# arrivals by up to 0.19 ns in run 006, so hold gets 0.1 ns of margin here
# and the rest is left to the ECO on extracted parasitics.
repair_timing -setup -setup_margin 0.0 -verbose
estimate_parasitics -placement
corner_slacks "setup" $summary
repair_timing -hold -hold_margin 0.10 -verbose
estimate_parasitics -placement
corner_slacks "hold" $summary

# Legalize the repair buffers
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_error "check_placement: $message"
}
global_connect
check_supplies
check_macros

write_db [file join $stage_dir 4_cts.odb]
puts "Clock trees written to [file join $stage_dir 4_cts.odb]"

# Reports
estimate_parasitics -placement
corner_slacks "cts" $summary
stage_reports $stage_dir cts
macro_report [file join $stage_dir cts_macros.rpt]
