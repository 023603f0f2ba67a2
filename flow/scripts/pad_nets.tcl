# Core nets of the pads

# Find the core-side net of a pad by its chip port
proc core_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    foreach core_pin {p2c c2p} {
      set core_iterm [$pad findITerm $core_pin]
      if {$core_iterm ne "NULL" && [$core_iterm getNet] ne "NULL"} { return [$core_iterm getNet] }
    }
  }
  error "no core net behind port $port"
}
