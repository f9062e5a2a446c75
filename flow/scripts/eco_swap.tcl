# Timing ECO on the routed database by cell swaps of the same footprint, so that no wire moves:
# faster flavours on setup paths and slow-slew drivers, a slower flavour on the launching flop of a
# hold miss. Repair with new cells stopped the router with DRT-1231 on pins that its first routing
# had reached (fse_engine 14). Written as 6_1_fill of its own variant, so that the flow's final
# report and GDS steps follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set cell_count [llength [$block getInsts]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc flavour {master_name flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

# A swap marks its nets for the global router, which must hold routes for that, although no
# net is routed again here.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# setup: sizing within the footprint only
repair_timing -setup -setup_margin 2 -match_cell_footprint -skip_buffering -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_size_down -verbose

# slew: each driver of a pin near its 320 ps limit takes the fastest flavour
set swapped 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin slew_max] < 300.0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set faster [flavour [[$inst getMaster] getName] SL]
    if {$faster ne "NULL" && $faster ne [$inst getMaster]} {
      $inst swapMaster $faster
      incr swapped
    }
  }
}
utl::info FLW 982 "eco_swap: $swapped slew drivers swapped to SLVT"

# hold: the launching flop of each miss takes a slower flavour, kept only if setup stays as it was.
# The flops are listed first, since a swap leaves the found paths stale.
set launching {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  if {![catch {get_cells -of_objects $start} cell] && $cell ne ""} {
    lappend launching [sta::sta_to_db_inst $cell]
  }
}
set swapped 0
foreach inst [lsort -unique $launching] {
  set master [$inst getMaster]
  set slower [flavour [$master getName] R]
  if {$slower eq "NULL" || $slower eq $master} {
    continue
  }
  set setup_before [sta::worst_slack_cmd max]
  $inst swapMaster $slower
  if {[sta::worst_slack_cmd max] < min($setup_before, 0.0)} {
    $inst swapMaster $master
  } else {
    incr swapped
  }
}
utl::info FLW 983 "eco_swap: $swapped launching flops swapped to RVT for hold"

if {[llength [$block getInsts]] != $cell_count} {
  utl::error FLW 984 "eco_swap: the cell count changed from $cell_count to [llength [$block getInsts]]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
