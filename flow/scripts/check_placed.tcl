source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] check_common.tcl]

# The constraints are read as committed, since the flow's own copy has dropped any name that
# matched nothing.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail sdc $line
  }
}

# unconstrained endpoints, unclocked registers, loops
utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
foreach line [split $text \n] {
  if {[string trim $line] ne ""} {
    fail check_setup $line
  }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  fail check_placement $message
}

# every supply pin on a net, and every net on its grid
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail supply "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail check_power_grid "$net: $message"
  }
}

# placed timing, worst over both corners
estimate_parasitics -placement
puts [format "placed timing: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_failures check_placed
