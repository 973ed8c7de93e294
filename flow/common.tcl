# Common steps of the flow stages

source [file join [file dirname [info script]] settings.tcl]

set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file join $project_root build $design_name]

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

# Read the cell and SRAM views at both corners
proc read_libraries {} {
  global build_dir
  uplevel #0 [list source [file join $build_dir synth views.tcl]]
  define_corners slow fast
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }
}

# Read the functional constraints and stop on any name that matches nothing
proc read_constraints {} {
  global project_root
  utl::redirectStringBegin
  set failed [catch {read_sdc [file join $project_root constraints func.sdc]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    stage_error "constraints/func.sdc: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-0(36[0-9]|37[0-9]|47[0-9])\].*$} $log]
  if {$unmatched > 0} {
    stage_error "constraints/func.sdc names $unmatched object(s) that match nothing"
  }
}

# Whether a net carries a scan input port, directly or through port buffers
proc scan_input_net {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_in\[*\]} [$bterm getName]]} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Stop on unconstrained endpoints, unclocked registers and loops. The scan
# input of each chain's first flop is exempt, because the functional mode
# declares the scan inputs false paths.
proc check_constrained {} {
  utl::redirectStringBegin
  set clean [sta::check_setup_cmd check_setup {-verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
  set log [utl::redirectStringEnd]
  if {$clean} {
    puts "Constraints cover every endpoint"
    return
  }
  set block [ord::get_db_block]
  set other {}
  set exempt 0
  foreach line [split $log "\n"] {
    if {![regexp {^  (\S+)$} $line -> endpoint]} {
      if {[string trim $line] ne "" && ![string match "Warning: There are * unconstrained endpoints." $line]} {
        lappend other $line
      }
      continue
    }
    set iterm [$block findITerm $endpoint]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\[ \\\[ \] \\\]} [file dirname $endpoint]]/[file tail $endpoint]]
    }
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" && [scan_input_net [$iterm getNet]]} {
      incr exempt
      continue
    }
    lappend other "unconstrained endpoint $endpoint"
  }
  if {[llength $other] > 0} {
    puts [join $other "\n"]
    stage_error "check_setup found unconstrained or unclocked logic"
  }
  puts "Constraints cover every endpoint but $exempt first scan flops"
}

# Stop on any supply pin left off the grid nets. Before placement only the
# fixed instances are held to the grid.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    stage_error "$open supply pin(s) unconnected"
  }
  foreach net {VDD VSS} {
    set flags [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net {*}$flags} message]} {
      stage_error "check_power_grid $net: $message"
    }
  }
  puts "Every supply pin reaches the grid"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_error "macro $name is not fixed"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      stage_error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_error "macro $name lies outside the core"
    }
    foreach other $macros {
      lassign $other other_name other_box
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        stage_error "macros $name and $other_name overlap"
      }
    }
    lappend macros [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  puts "[llength $macros] macros legal"
}

# The SRAM macro inside a wrapper instance, whatever the hierarchy separator
proc macro_inst {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$wrapper\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  stage_error "no SRAM macro found in $wrapper"
}

# Registers that capture a bank's read data, the first ones behind its DOUT
# pins within a few gates, each with the x of the pin that feeds it
proc bank_registers {bank {depth 4}} {
  set registers [dict create]
  foreach iterm [[macro_inst $bank] getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            if {![dict exists $registers $inst]} {
              dict set registers $inst $x
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}
