# Netlist and DEF from a database

read_db $::env(NETLIST_ODB)
if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog $::env(NETLIST_OUT)
  puts "write_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
}
if {[info exists ::env(NETLIST_DEF)]} {
  write_def $::env(NETLIST_DEF)
  puts "write_netlist: $::env(NETLIST_DEF) from $::env(NETLIST_ODB)"
}
