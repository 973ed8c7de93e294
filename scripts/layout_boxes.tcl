# Placed instance boxes by unit

# Write one line for each instance (unit, x0, y0, x1, y1 in um)
set database $::env(LAYOUT_DATABASE)
set output $::env(LAYOUT_BOXES)
read_db $database
set block [ord::get_db_block]

proc unit_of {inst} {
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  set name [$inst getName]
  foreach {pattern unit} {
    u_p1*                     p1
    u_ring*                   ring
    u_reset*                  ring
    u_estimate.u_pilot_extractor* extractor
    u_estimate.u_weight_store*    weights
    u_estimate.u_frequency_filter* filter
    u_estimate.u_tap_network*     filter
    u_estimate.u_time_interpolator* interpolator
    u_estimate.u_channel_statistics* statistics
    u_estimate.u_bank_controller* banks
    u_estimate.u_read_sequencer*  banks
    u_estimate.u_p2_delay_line*   filter
    u_estimate*               control
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return other
}

set file [open $output w]
set die [$block getDieArea]
puts $file [format "die %.2f %.2f %.2f %.2f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set count 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match "*fill*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "%s %.2f %.2f %.2f %.2f" [unit_of $inst] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  incr count
}
close $file
puts "Wrote $count instance boxes to $output"
