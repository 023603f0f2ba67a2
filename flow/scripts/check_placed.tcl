# Placed design check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0
puts "check placed: $::env(CHECK_ODB)"

# Read the flow constraints and keep their warnings
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line {^.*(not found|no valid objects|matched no).*$} $sdc_log]
puts -nonewline $sdc_log
puts "check placed: $unmatched constraint warnings for objects that match nothing"
if {$unmatched} { incr failures }

# Look for unconstrained endpoints and unclocked registers
# A forwarded clock's own port carries its generated clock and is no data endpoint.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
set unconstrained {}
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} continue
  if {[string match "unconstrained endpoint*" $section] && [string trim $line] ni [concat {{}} $clock_ports]} {
    lappend unconstrained [string trim $line]
  }
}
set unclocked 0
regexp {There (?:is|are) ([0-9]+) register/latch pins? with no clock} $setup_log -> unclocked
puts "check placed: [llength $unconstrained] unconstrained endpoints besides clock ports, $unclocked unclocked register pins"
if {[llength $unconstrained] || $unclocked} { incr failures }

# Hold every macro inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend problems "orientation [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "check placed: macro [$inst getName]: [join $problems {, }]"
    incr illegal
  }
}
puts "check placed: [llength $macros] macros, $illegal placed illegally"
if {$illegal} { incr failures }

# Find supply pins without a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$floating < 20} { puts "check placed: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      incr floating
    }
  }
}
puts "check placed: $floating supply pins without a net"
if {$floating} { incr failures }

if {$failures} {
  puts "check placed: FAIL ($failures groups)"
  exit 1
}
puts "check placed: PASS"
