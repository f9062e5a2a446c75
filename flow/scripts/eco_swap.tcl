# Timing ECO on the routed database by swaps to another flavour of the same cell, with the same
# size and pin shapes, so that every wire still reaches its pins: faster flavours on setup paths and
# for slow-slew drivers, a slower flavour for the launching flop of a hold miss. Repair with new
# cells stopped the router with DRT-1231 on pins that its first routing had reached (fse_engine 14).
# Written as 6_1_fill of its own variant, so that the flow's final report and GDS steps follow, or
# under ECO_SWAP_OUTPUT ahead of a further step.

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

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# the flavour of a cell, or NULL where none has the same size and pin shapes
proc flavour {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" name
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || $other eq $master || [$other getWidth] != [$master getWidth] \
        || [pin_shapes $other] ne [pin_shapes $master]} {
    return NULL
  }
  return $other
}

# A swap marks its nets for the global router, which must hold routes for that, although no
# net is routed again here.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Setup: every cell that drives a path within the margin takes the fastest flavour. The margin
# covers sign-off's extraction, which read 4.5 ps less slack than the flow at one clock-gate enable.
set setup_margin 10.0
set swapped 0
foreach pass {1 2 3} {
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set output [lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0]
    if {$output eq "" || [get_property $output slack_max] >= $setup_margin} {
      continue
    }
    set faster [flavour $master SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  if {[sta::worst_slack_cmd max] >= $setup_margin * 1e-12} {
    break
  }
}
utl::info FLW 985 "eco_swap: $swapped cells on failing setup paths swapped to SLVT"

# A clock gate whose enable is within the margin takes the fastest flavour too, for its shorter
# setup time. Its own branch then arrives a few picoseconds earlier.
set swapped 0
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == ENA"]
  if {$enable eq "" || [get_property $enable slack_max] >= $setup_margin} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set faster [flavour [$inst getMaster] SL]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
    incr swapped
  }
}
utl::info FLW 986 "eco_swap: $swapped clock gates swapped to SLVT"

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
    set faster [flavour [$inst getMaster] SL]
    if {$faster ne "NULL"} {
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
  set slower [flavour $master R]
  if {$slower eq "NULL"} {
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
# 6_1_fill, or another name where a level runs a further ECO step on the swapped database
set output [expr {[info exists ::env(ECO_SWAP_OUTPUT)] ? $::env(ECO_SWAP_OUTPUT) : "6_1_fill"}]
orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
