# Clock power by branch

source [file join [file dirname [info script]] .. flow scripts pad_nets.tcl]

# Read the design
puts "clock_power: reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_sdc $::env(POWER_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  puts "clock_power: parasitics from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "clock_power: parasitics estimated from placement"
  source $::env(POWER_RC)
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_gate {inst} { string match "sg13g2_*lgcp*" [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }
proc is_clock_mux {inst} { string match "*u_clock_reset.u_mux_*" [$inst getName] }

# Walk each clock tree and name the branch of every cell
# A repeater is named by what lies below it, a gate or mux by the net that clocks it, and a register by the gates
# above it. The depth counts the gates between the root and the cell.
proc walk {net domain depth} {
  set sinks {}
  if {$net eq "NULL"} { return $sinks }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks macro
    } elseif {[is_clock_mux $inst]} {
      set ::parent($inst) [list $domain $depth [expr {$pin eq "A1" ? "test" : "mux"}]]
      if {$pin eq "A1"} {
        lappend sinks test
      } else {
        walk [output_net $inst] $domain $depth
        lappend sinks gate
      }
    } elseif {[is_gate $inst] && $pin eq "CLK"} {
      set ::parent($inst) [list $domain $depth gate]
      walk [output_net $inst] $domain [expr {$depth + 1}]
      lappend sinks gate
    } elseif {[is_repeater $inst]} {
      set below [walk [output_net $inst] $domain $depth]
      set ::repeater($inst) [list $domain $depth [lsort -unique $below]]
      lappend sinks {*}$below
    } elseif {$pin eq "CLK"} {
      set ::register($inst) [list $domain $depth]
      lappend sinks [expr {$depth ? "gated" : "free"}]
      # The divider's output is the half-rate clock
      if {[string match "*half_divider_reg*" [$inst getName]]} {
        walk [output_net $inst] half 0
      }
    }
  }
  return $sinks
}

walk [core_net clk] clk 0
walk [core_net rx_clk] rx 0
walk [core_net spi_sck] spi 0

# Name each branch
proc branch_of_repeater {domain depth below} {
  if {$depth} { return "$domain tree behind gate level $depth" }
  if {$domain ne "clk"} { return "$domain tree at the root" }
  if {$below eq "macro"} { return "macro branch" }
  if {$below eq "free"} { return "free-register tree" }
  if {$below eq "test"} { return "test inputs of the clock muxes" }
  return "root trunk"
}

set branches {}
foreach inst [array names ::repeater] {
  lassign $::repeater($inst) domain depth below
  set kind [expr {[string match "sg13g2_dlygate*" [[$inst getMaster] getName]] ? "delay cells" : "buffers"}]
  dict lappend branches "clock: [branch_of_repeater $domain $depth $below], $kind" $inst
}
foreach inst [array names ::parent] {
  lassign $::parent($inst) domain depth kind
  if {$kind eq "gate"} {
    dict lappend branches "clock: $domain gates of level [expr {$depth + 1}]" $inst
  } else {
    dict lappend branches "clock: clock muxes" $inst
  }
}
foreach inst [array names ::register] {
  lassign $::register($inst) domain depth
  set place [expr {$depth ? "behind gate level $depth" : "free"}]
  dict lappend branches "registers: $domain $place" $inst
}

# Sum each branch's power at each load
set corner [sta::cmd_scene]
set loads {}
foreach {load vcd} $::env(POWER_VCDS) {
  puts "clock_power: activity of the $load load from $vcd"
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  lappend loads $load
  dict for {branch insts} $branches {
    set total 0.0
    foreach inst $insts {
      set sta_inst [sta::find_instance [$inst getName]]
      set total [expr {$total + [lindex [sta::instance_power $sta_inst $corner] 3]}]
    }
    dict set power $branch $load $total
  }
  report_power > $::env(POWER_OUT)/$load.power.rpt
}

# Write the table
set out [open $::env(POWER_OUT)/clock_power.txt w]
puts $out [format "%-44s %6s %9s %9s %9s" branch cells {*}[lmap load $loads {format "%s mW" $load}]]
foreach branch [lsort [dict keys $branches]] {
  set row [format "%-44s %6d" $branch [llength [dict get $branches $branch]]]
  foreach load $loads {
    append row [format " %9.3f" [expr {1e3 * [dict get $power $branch $load]}]]
  }
  puts $out $row
}
close $out
puts "clock_power: table written to $::env(POWER_OUT)/clock_power.txt"
