# Input hold in shift mode

# Find the register data pins that an input port reaches through repeaters
proc port_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $inst]} {
      lappend pins {*}[port_loads [output_net $inst]]
    } elseif {$pin in {D SCD}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Delay the scan and SPI inputs in front of their registers
# In shift mode the pads' budgets count from the clk pin with no hold margin, while the registers clock an
# insertion delay later, so each input needs that delay on its data side. The flow constraints time these
# inputs against their functional clocks, so the need is taken from the arrivals: the register's clock at the
# fast corner with test_mode held high, less the data's own delay from the pin. Hold repair adds one buffer at
# a time and stops short of it. The delay steps count at the slow corner, where the cells take about twice as
# long, and a second pass trims. The receive capture registers' data pins are left to receive_hold.tcl.
set input_pins {}
foreach port [get_ports -quiet {rx_a_data[*] spi_mosi}] {
  foreach iterm [port_loads [core_net [get_full_name $port]]] {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [string match "*u_rx_port_*.capture_*" $name]} continue
    lappend input_pins [list $port $iterm]
  }
}
proc input_short {port iterm} {
  set pad [[[core_net [get_full_name $port]] getFirstOutput] getInst]
  set pad_pin [get_pins "[$pad getName]/pad"]
  set data [expr {[get_property [sta_pin $iterm] arrival_min_rise] - [get_property $pad_pin arrival_min_rise]}]
  set clock [get_property [sta_pin [[$iterm getInst] findITerm CLK]] arrival_min_rise]
  return [expr {$clock + 0.4 - $data}]
}
set_case_analysis 1 [get_ports test_mode]
foreach {pass factor} {1 2.5 2 2.0 3 1.5} {
  estimate_parasitics -placement
  set delayed 0
  foreach item $input_pins {
    lassign $item port iterm
    set short [input_short $port $iterm]
    if {$short > 0.05} {
      insert_delay $iterm [expr {$factor * $short}]
      incr delayed
    }
  }
  puts "input hold: pass $pass, $delayed of [llength $input_pins] input data pins delayed"
}
estimate_parasitics -placement
set worst [tcl::mathfunc::max {*}[lmap item $input_pins {input_short {*}$item}]]
unset_case_analysis [get_ports test_mode]
puts [format "input hold: worst shift-mode input %.3f ns short of 0.4 ns past its register clock at the fast corner" \
  $worst]
