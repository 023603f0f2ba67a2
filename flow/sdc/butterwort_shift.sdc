# Butterwort-HDT scan shift mode

# Select clk for every domain
set_case_analysis 1 [get_ports test_mode]
# Open every clock gate and scan mux
set_case_analysis 1 [get_ports scan_en]
# The tester holds the chip reset released through shift; in test mode rst_n reaches every register's reset
# pin directly, so a low level would clear the chains.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the memory test request low through shift.
set_case_analysis 0 [get_ports mbist_en]
# The tester holds spi_cs_n low through shift, because a high level clears the SPI frame registers
# asynchronously in test mode too.
set_case_analysis 0 [get_ports spi_cs_n]

# Shift clock
create_clock -name clk -period 40.0 [get_ports clk]

# Forwarded transmit clock
# The divider keeps running in shift mode, so the tx_clk pin still carries the inverted clk divided by two.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 -invert [get_ports tx_clk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock path slew, measured by scripts/clock_slew.tcl because OpenSTA's slew checks skip clock path limits
set_max_transition -clock_path 0.20 [all_clocks]

source flow/sdc/butterwort_board.sdc

# Scan inputs and outputs
set_input_delay -clock clk -max 10.0 [all_inputs -no_clocks]
set_input_delay -clock clk -min 0.0 [all_inputs -no_clocks]
set shift_outputs [get_ports {tx_data[*] tx_busy spi_miso}]
set_output_delay -clock clk -max 10.0 $shift_outputs
set_output_delay -clock clk -min 0.0 $shift_outputs

# Data inputs of the pad capture registers
# With scan_en held high every scan flop's internal mux selects SCD, but the kit's Liberty gives D
# unconditional setup and hold checks. The receive and SPI capture registers take their pads on D behind the
# delay that their functional hold needs, and in shift mode that path would read as a hold miss against the
# shift clock's insertion delay on pins that capture nothing in this mode. Only the checks from CLK to D of
# the scan flops that the receive data and SPI input pads reach first are disabled.
set pad_captures {}
set seen {}
set nets [get_nets -of_objects [get_pins {pad_*_rx_a_data_*/p2c pad_*_rx_a_frame/p2c pad_*_rx_b_data_*/p2c
  pad_*_rx_b_frame/p2c pad_*_spi_mosi/p2c}]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match "sg13g2_sdf*" $ref]} {
        if {[get_property $pin lib_pin_name] eq "D"} { lappend pad_captures $cell }
      } elseif {![regexp {^(sg13g2_(dfrb|dlh|dll|slgcp|lgcp)|RM_|sg13g2_IOPad)} $ref] && [get_full_name $cell] ni $seen} {
        lappend seen [get_full_name $cell]
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set nets $next
}
set_disable_timing -from CLK -to D $pad_captures
