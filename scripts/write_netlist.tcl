source [file join [file dirname [info script]] asap7_liberty.tcl]

if {[info exists ::env(NETLIST_SPEF)]} {
  foreach lib [asap7_liberty $::env(NETLIST_CORNER) $::env(NETLIST_LIBERTY_DIR)] {
    read_liberty $lib
  }
}
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# taps, fillers and other cells without signal pins have no model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: [$block getName] from $::env(NETLIST_ODB), without [join $physical {, }]"

# placement estimate for a flat run before routing
if {[info exists ::env(NETLIST_SPEF)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
  puts "netlist: estimated parasitics in $::env(NETLIST_SPEF)"
}
