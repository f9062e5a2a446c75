# Timing ECO on the routed database: repair with the extracted parasitics of the final layout,
# then reroute only the nets whose pins changed or moved. Written as 6_1_fill of its own variant,
# so that the flow's final report and GDS steps follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Hold repair takes the delay cells, as in the clock-tree stage, before the resizer's first call.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fillers out, and every other placed cell locked, so that only new and resized cells move
remove_fillers
set locked {}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [inst_state $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before_nets [dict create]
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# a level's own edits ahead of the repair
if {[info exists ::env(ECO_PRE_TCL)]} {
  set ::eco_parasitics 1
  source $::env(ECO_PRE_TCL)
}
repair_design -verbose
repair_timing -setup -setup_margin 5 -hold_margin 5 -repair_tns 100 -verbose
repair_timing -hold -setup_margin 0 -hold_margin 5 -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the nets whose pins changed or moved are taken out and routed again
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [inst_state $inst]} {
    dict set changed_insts $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 980 "eco_repair: [dict size $changed_insts] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# fill and supplies as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
