# Spare cell group check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]

set project_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database [file join $project_root build $design_name final 6_final.odb]
}
if {[info exists ::env(SPARE_REPORT)]} {
  set report_file $::env(SPARE_REPORT)
} else {
  set report_file [file join $project_root build $design_name final spares.rpt]
}
set bound 150.0
if {[info exists ::env(SPARE_BOUND)]} {
  set bound $::env(SPARE_BOUND)
}
if {![string is double -strict $bound] || $bound <= 0} {
  error "SPARE_BOUND must be a distance in um, not '$bound'"
}
puts "Checking $database"
read_db $database
set block [ord::get_db_block]

set report_lines {}
proc say {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sort a master into logic, tie or other, once per master
set master_class [dict create]
proc cell_class {master} {
  global master_class
  set name [$master getName]
  if {[dict exists $master_class $name]} {
    return [dict get $master_class $name]
  }
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type]} {
    set class other
  } elseif {[regexp {^sg13g2_tie(lo|hi)} $name] || $type in {CORE_TIEHIGH CORE_TIELOW}} {
    set class tie
  } elseif {[$master isFiller] || [regexp {^sg13g2_(fill|decap|tap|antenna)} $name]
            || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    set class other
  } else {
    set class other
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        set class logic
      }
    }
  }
  dict set master_class $name $class
  return $class
}

# Remove the groups named in SPARE_DROP from the loaded database only. The
# database file is never written, so this only shows the check failing.
set drop {}
if {[info exists ::env(SPARE_DROP)]} {
  set drop $::env(SPARE_DROP)
}
foreach group $drop {
  if {![string is digit -strict $group]} {
    error "SPARE_DROP must list group indices, not '$group'"
  }
}
if {[llength $drop] > 0} {
  set dropped [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group] && [lsearch -exact -integer $drop $group] >= 0} {
      dict incr dropped $group
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  foreach group $drop {
    if {![dict exists $dropped $group]} {
      error "SPARE_DROP names group $group, which the database does not have"
    }
  }
  puts "Dropped groups $drop ([tcl::mathop::+ {*}[dict values $dropped]] cells) from the loaded database"
}

# Collect the spare groups and the logic cells
set groups [dict create]
set logic_names {}
set logic_xs {}
set logic_ys {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    dict set groups $group $kind $inst
    continue
  }
  if {[cell_class [$inst getMaster]] ne "logic"} {
    continue
  }
  lassign [inst_centre $inst] x y
  lappend logic_names [$inst getName]
  lappend logic_xs $x
  lappend logic_ys $y
}
puts "Found [dict size $groups] spare groups and [llength $logic_names] logic cells"

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [cell_class [[$iterm getInst] getMaster]] eq "tie"} {
      return 1
    }
  }
  return 0
}

# Check each group's cells, pins and dont_touch
set kinds [dict keys $spare_kinds]
set kind_counts [dict create]
foreach kind $kinds {
  dict set kind_counts $kind 0
}
set complete {}
set incomplete {}
set centres [dict create]
set table {}
foreach group [lsort -integer [dict keys $groups]] {
  set cells [dict get $groups $group]
  set problems {}
  set xs {}
  set ys {}
  dict for {kind inst} $cells {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
    if {![$inst isDoNotTouch]} {
      lappend problems "$kind not dont_touch"
    }
    if {$kind eq "tie"} {
      continue
    }
    if {![dict exists $spare_kinds $kind]} {
      lappend problems "unknown spare $kind"
      continue
    }
    if {[[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
      lappend problems "$kind is [[$inst getMaster] getName]"
    }
    dict incr kind_counts $kind
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || ![tied $net]} {
          lappend problems "$kind/[$mterm getName] not tied"
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend problems "$kind/[$mterm getName] drives [$net getName]"
      }
    }
  }
  set present [lmap kind $kinds {expr {[dict exists $cells $kind] ? $kind : [continue]}}]
  foreach kind $kinds {
    if {$kind ni $present} {
      lappend problems "no $kind"
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[llength $problems] == 0} {
    lappend complete $group
    dict set centres $group [list $x $y]
    set status complete
  } else {
    lappend incomplete $group
    set status "incomplete: [join [lrange $problems 0 5] {, }][expr {[llength $problems] > 6 ? {, ...} : {}}]"
  }
  lappend table [format "%5d %9.2f %8.2f  %-39s %s" $group $x $y $present $status]
}
say "Spare groups in $database"
say [format "%5s %9s %8s  %-39s %s" group "x (um)" "y (um)" cells status]
foreach line $table {
  say $line
}
say ""

# Count the spares against the logic cells
set spare_total [tcl::mathop::+ 0 {*}[dict values $kind_counts]]
set counts_text {}
dict for {kind count} $kind_counts {
  lappend counts_text "$count $kind"
}
say "Spare cells by kind: [join $counts_text {, }]"
if {[llength $logic_names] > 0} {
  say [format "%d spare cells, %.2f%% of %d logic cells" $spare_total [expr {100.0 * $spare_total / [llength $logic_names]}] [llength $logic_names]]
} else {
  say "$spare_total spare cells and no logic cells"
}

# Sort the complete groups into square buckets, so that each logic cell
# looks only at the buckets around it
set bucket_size 100.0
set die [$block getDieArea]
set grid_x0 [microns [$die xMin]]
set grid_y0 [microns [$die yMin]]
set columns [expr {int(ceil(([microns [$die xMax]] - $grid_x0) / $bucket_size))}]
set rows [expr {int(ceil(([microns [$die yMax]] - $grid_y0) / $bucket_size))}]
array set buckets {}
dict for {group centre} $centres {
  lassign $centre x y
  set column [expr {min($columns - 1, max(0, int(($x - $grid_x0) / $bucket_size)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $grid_y0) / $bucket_size)))}]
  lappend buckets($column,$row) $x $y
}

# Search rings of buckets outward until no farther ring can hold a nearer
# group. A group k rings away is at least (k - 1) buckets from the cell.
set largest -1.0
set farthest ""
set beyond 0
set max_ring [expr {max($columns, $rows)}]
foreach name $logic_names x $logic_xs y $logic_ys {
  set column [expr {min($columns - 1, max(0, int(($x - $grid_x0) / $bucket_size)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $grid_y0) / $bucket_size)))}]
  set best Inf
  for {set ring 0} {$ring <= $max_ring} {incr ring} {
    for {set dc -$ring} {$dc <= $ring} {incr dc} {
      set step [expr {abs($dc) == $ring ? 1 : 2 * $ring}]
      for {set dr -$ring} {$dr <= $ring} {incr dr $step} {
        set key [expr {$column + $dc}],[expr {$row + $dr}]
        if {![info exists buckets($key)]} {
          continue
        }
        foreach {gx gy} $buckets($key) {
          set distance [expr {hypot($gx - $x, $gy - $y)}]
          if {$distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best <= $ring * $bucket_size} {
      break
    }
  }
  if {$best > $largest} {
    set largest $best
    set farthest $name
  }
  if {$best > $bound} {
    incr beyond
  }
}
if {[llength $logic_names] == 0} {
  set distance_text "no logic cells"
} elseif {[llength $complete] == 0} {
  set distance_text "no complete group"
} else {
  set distance_text [format "largest distance %.1f um" $largest]
  say [format "Farthest logic cell from a complete group: %s, %.1f um, %d cells beyond %.1f um" $farthest $largest $beyond $bound]
}

# Pass only with complete groups that reach every logic cell
set ok [expr {[llength $complete] > 0 && [llength $incomplete] == 0 && [llength $logic_names] > 0 && $largest <= $bound}]
if {$ok} {
  set final [format "PASS spares: %d complete groups, %s (bound %.1f um)" [llength $complete] $distance_text $bound]
} else {
  set reasons {}
  if {[dict size $groups] == 0} {
    lappend reasons "no spare groups"
  }
  if {[llength $incomplete] > 0} {
    lappend reasons "incomplete groups $incomplete"
  }
  if {$beyond > 0 && [llength $complete] > 0} {
    lappend reasons [format "%d cells beyond the bound, farthest %s" $beyond $farthest]
  }
  set final [join [list [format "FAIL spares: %d complete groups, %s (bound %.1f um)" \
    [llength $complete] $distance_text $bound] {*}$reasons] ", "]
}

# Write the report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report_lines "\n"]
puts $channel $final
close $channel
puts "Report written to $report_file"
puts $final
if {!$ok} {
  exit 1
}
