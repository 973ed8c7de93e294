# Scan chain lengths of a netlist

source [file join [file dirname [info script]] .. flow common.tcl]

set netlist $::env(SCAN_NETLIST)
set lengths_file $::env(SCAN_LENGTHS)

# Write the netlist from a database, or read one with the cell views
if {[info exists ::env(SCAN_DATABASE)]} {
  read_db $::env(SCAN_DATABASE)
  write_verilog $netlist
  puts "Wrote $netlist from $::env(SCAN_DATABASE)"
} else {
  source [file join $build_dir synth views.tcl]
  suppress_message ORD 2011
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $design_name
  puts "Read $netlist"
}
set block [ord::get_db_block]

# Count the scan flops. The spare groups' flops are on no chain by design,
# with every input tied, and are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
puts "Scan flops: $scan_flops functional, $spare_flops spare"

# Collect the scan data pins and scan outputs that a net reaches, looking
# through the buffers that port buffering, repair and hold fixing insert
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $inst
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

proc load_name {load} {
  if {[string match scan_out* $load]} {
    return $load
  }
  return [$load getName]
}

# Follow each chain from its scan input to its scan output
set errors 0
set chained 0
set channel [open $lengths_file w]
for {set chain 0} {$chain < 8} {incr chain} {
  set out_port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problem ""
  while {$problem eq ""} {
    set loads [chain_loads $net]
    if {$loads eq [list $out_port]} {
      break
    }
    if {[llength $loads] != 1 || [string match scan_out* [lindex $loads 0]]} {
      set reached [join [lmap load $loads {load_name $load}] ", "]
      set problem "after $length flops it reaches [expr {$reached eq "" ? "nothing" : $reached}]"
      break
    }
    incr length
    if {$length > $scan_flops} {
      set problem "it loops"
      break
    }
    set net [[[lindex $loads 0] findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[[lindex $loads 0] getName] has no Q net"
    }
  }
  if {$problem ne ""} {
    puts "Chain $chain is broken: $problem"
    incr errors
  } else {
    puts "Chain $chain: $length flops"
  }
  puts $channel "$chain $length"
  incr chained $length
}
close $channel

if {$errors == 0 && $chained != $scan_flops} {
  puts "Chains hold $chained of $scan_flops scan flops"
  incr errors
}
if {$errors > 0} {
  exit 1
}
