# Pads ahead of the top's early clock groups and hold buffers, on the routed database. The top cannot
# see the engines' sinks, so the floor for its own sinks comes from the engines' pins plus the slow
# view's longest clock path, derated as the top's constraints derate. New nets carry no extracted
# wire, so pads ahead of a long clock net come out later than timed here: the flow runs this twice,
# the second time on the extracted result of the first. Every old cell is locked and only the nets
# whose pins changed lose their wires, but the router still passes over the whole die.

source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_0_swap"}]
load_design $input.odb $input.sdc
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set skew_limit 100.0
set skew_margin [expr {[info exists ::env(ECO_SKEW_MARGIN)] ? $::env(ECO_SKEW_MARGIN) : 8.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 4.0}]
set late_derate 1.05
set pad_cell BUFx2_ASAP7_75t_L
set max_pads 4
set hold_cell BUFx2_ASAP7_75t_L

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}
set cell_count [cell_count]

proc report_slacks {when} {
  utl::info FLW 940 [format "eco_balance: %s, worst setup %.1f ps, worst hold %.1f ps" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_slacks "before"

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# fillers out, old cells locked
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

# Nets that the input's detailed route left with violations lose their wires here and are routed
# again from new guides. Once the router has left a net's guides, it can stay on one violation for
# many passes: in fse_top 16's study an M6 via end 0.037 um from u_engine_2's outline stayed from
# the 7th pass to the 64th. ECO_ROUTE_DRC names the input's report; an empty report names none.
set marker_nets {}
if {![info exists ::env(ECO_ROUTE_DRC)] || ![file readable $::env(ECO_ROUTE_DRC)]} {
  utl::error FLW 959 "eco_balance: no detailed route report of the input (ECO_ROUTE_DRC)"
}
set file [open $::env(ECO_ROUTE_DRC)]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type:} $text]
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "eco_balance: $name of the input's route report is not in the design"
  }
  if {![$net isSpecial] && [lsearch -exact $marker_nets $name] < 0} {
    lappend marker_nets $name
  }
}
if {$markers && ![llength $marker_nets]} {
  utl::error FLW 961 "eco_balance: the input's route has $markers violations and no signal net in them"
}
utl::info FLW 962 "eco_balance: the input's route has $markers violations; nets taken up: $marker_nets"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# engines' latest sink
source [file join [file dirname [info script]] engine_clock_paths.tcl]
set engine_tree [dict get [engine_clock_tree_paths] max]
set engine_pin_latest -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fse_engine"} {
    set engine_pin_latest [expr {max($engine_pin_latest, [late_arrival [$inst findITerm clk]])}]
  }
}
if {$engine_pin_latest < 0} {
  utl::error FLW 942 "eco_balance: no engine clock pin"
}
set engine_latest [expr {$engine_pin_latest + $late_derate * $engine_tree}]
set floor [expr {$engine_latest - $skew_limit + $skew_margin}]

# top sinks and clock cells
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [expr {[$master isBlock] && $name ne "fse_engine" && [[$iterm getMTerm] getName] eq "clk"}]
}
proc clock_input {inst} {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    return [$inst findITerm CLK]
  }
  if {[string match BUF* $name] && [regexp {^clk} [$inst getName]]} {
    return [$inst findITerm A]
  }
  return NULL
}
proc clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}
# sinks below a clock cell's input, or "" where an engine or other cell hangs below
proc sinks_below {inst} {
  set sinks {}
  set nets [list [[clock_output $inst] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_sink $iterm]} {
        lappend sinks $iterm
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        # a dummy load of the tree builder
        continue
      } elseif {[clock_input [$iterm getInst]] ne "NULL" && [clock_input [$iterm getInst]] eq $iterm} {
        lappend nets [[clock_output [$iterm getInst]] getNet]
      } else {
        return ""
      }
    }
  }
  return $sinks
}

set sinks {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [is_sink $iterm] && [$iterm getNet] ne "NULL"} {
      lappend sinks $iterm
    }
  }
}
set earliest 1e9
set latest -1e9
foreach iterm $sinks {
  set arrival [late_arrival $iterm]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
utl::info FLW 943 [format "eco_balance: top sinks %.1f to %.1f ps at the slow corner, engines' pins at %.1f ps\
  and latest sink about %.1f ps, so the floor is %.1f ps" $earliest $latest $engine_pin_latest $engine_latest $floor]

# An early sink is padded at the highest clock cell above it whose sinks are all early. A pad takes
# load off the net above it, which brings the neighbours a few picoseconds earlier, so a second pass
# pads those that then fall before the floor.
set pad_count 0
foreach pass {1 2} {
  set groups [dict create]
  foreach iterm $sinks {
    if {[late_arrival $iterm] >= $floor} {
      continue
    }
    set best ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [clock_input $driver] eq "NULL"} {
        break
      }
      set below [sinks_below $driver]
      if {![llength $below]} {
        break
      }
      set all_early 1
      foreach sink $below {
        if {[late_arrival $sink] >= $floor} {
          set all_early 0
          break
        }
      }
      if {!$all_early} {
        break
      }
      set best $driver
      set net [[clock_input $driver] getNet]
    }
    if {$best ne ""} {
      dict set groups [$best getName] $best
    } else {
      dict set groups [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    }
  }

  # pads beside each group's entry pin
  dict for {name entry} $groups {
    if {[string match */* $name]} {
      set entry_pin $entry
      set group_sinks [list $entry]
    } else {
      set entry_pin [clock_input $entry]
      set group_sinks [sinks_below $entry]
    }
    set group_earliest 1e9
    foreach sink $group_sinks {
      set group_earliest [expr {min($group_earliest, [late_arrival $sink])}]
    }
    set from $group_earliest
    set box [$entry_pin getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set steps 0
    while {$group_earliest < $floor && $steps < $max_pads} {
      set pad clkeco_[incr pad_count]
      insert_buffer -load_pins [sta_pin $entry_pin] -buffer_cell $pad_cell -buffer_name $pad \
        -net_name ${pad}_net -location $location
      incr steps
      # the new buffer drives the entry pin's net; its name may carry a number
      foreach other [[$entry_pin getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set entry_pin [[$other getInst] findITerm A]
        }
      }
      set group_earliest 1e9
      foreach sink $group_sinks {
        set group_earliest [expr {min($group_earliest, [late_arrival $sink])}]
      }
    }
    utl::info FLW 944 [format "eco_balance: %s, %d sinks from %.1f ps to %.1f ps, %d pads" $name \
      [llength $group_sinks] $from $group_earliest $steps]
  }
}
set earliest 1e9
set still_early {}
foreach iterm $sinks {
  set arrival [late_arrival $iterm]
  set earliest [expr {min($earliest, $arrival)}]
  if {$arrival < $floor} {
    lappend still_early [format "%s/%s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival]
  }
}
foreach line [lrange [lsort -real -index 1 $still_early] 0 9] {
  utl::info FLW 954 "eco_balance: still before the floor: $line"
}
utl::info FLW 945 [format "eco_balance: %d pad buffers, top's earliest sink now %.1f ps" $pad_count $earliest]
report_slacks "after the pads"

# Slew on the extracted wires. The repair before routing works on global route estimates, and two
# nets of about 190 um around u_engine_1's east corner, driven by BUFx3, reached 393 ps at SS against
# 320 ps in sign-off (fse_top 15). The flow's margins apply.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
report_slacks "after slew repair"

# Setup to a margin. The top's constraints time its ports from the register nearest the mean clock
# arrival of the sinks that the top sees, its own; the flat run sees the engines' 28,452 sinks too,
# and its reference arrives later. In fse_top 17 the path from result_ready to the record merge's
# read index had +24.5 ps in this script's timing (reference at 492.3 ps), +14.3 ps in the top's
# sign-off (502.5 ps) and -5.8 ps in the flat run (522.5 ps), with the same required time in all
# three. Setup is repaired to ECO_SETUP_MARGIN on the top's own timing: the 30 ps of that offset
# and 10 ps for the new wires that this timing does not see extracted. Buffers are kept, as in the
# flow, since every port needs its buffer.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 40.0}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
report_slacks "after setup repair"

# hold
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
set left 0
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_property $path endpoint]
  set name hold_eco_[incr left]
  insert_buffer -load_pins [get_pins $endpoint] -buffer_cell $hold_cell -buffer_name $name -net_name ${name}_net
}
utl::info FLW 946 "eco_balance: $left delay buffers ahead of endpoints that the repair left"
report_slacks "after hold repair"

if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  utl::info FLW 947 "eco_balance: dry run, nothing routed or written"
  exit
}

# The slew repair sizes drivers up where they stand, and a locked cell made larger overlaps its
# neighbours: in fse_top 17 the repair resized 2 cells in the first round and 7 in the second, and
# the sign-off found overlaps at broadcast flops sized from SDFHx1 to SDFHx2, two shorts on M1 and
# ACTIVE spacing errors. Every cell whose master
# changed is unlocked, so that the detailed placement moves it to legal sites; its nets are then
# routed again with the others.
set resized 0
foreach inst $locked {
  if {[lindex [dict get $before_insts [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
utl::info FLW 964 "eco_balance: $resized resized cells unlocked for the detailed placement"
# nothing new: the database is written back as it came
if {[cell_count] == $cell_count && ![llength $marker_nets] && !$resized} {
  utl::info FLW 957 "eco_balance: no cell added, nothing to route"
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets to route again
set changed_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [inst_state $inst]} {
    dict set changed_insts $name 1
  }
}
proc destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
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
  if {$touched || [lsearch -exact $marker_nets $name] >= 0} {
    incr rerouted [destroy_wire $net]
  }
}
utl::info FLW 948 "eco_balance: [dict size $changed_insts] cells new or moved, $rerouted routed nets taken up"
global_route -end_incremental

# The clock nets keep their non-default rules (doubled spacing) in the database, and the router
# checks the finished wires of those nets against them again where they meet the cells' pins and
# the M1 and M2 rails, which the first route had accepted. That gave about 700 markers at the
# ECO's first pass and a route over much of the die, whose workers cut a pin away from its one
# access point and stopped the router with DRT-1231 (release run 03); with the rules taken off
# for this route, its first pass starts from 6 markers near the new cells. Wires already routed
# keep their spacing; only the nets that this step routes again are routed with default rules.
# The rules are put back afterwards.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ruled_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 949 "eco_balance: [llength $ruled_nets] nets routed without their non-default rule"
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1} message]} {
  # The router's error carries its code only; the pin of a DRT-1231 stands in the log.
  flush stdout
  after 2000
  set file [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {[llength $pins]} {
    set message "$message at [lindex $pins end]"
  }
  utl::error FLW 950 "eco_balance: detailed route failed: $message"
}
foreach pair $ruled_nets {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}

set file [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
# The first round may leave violations to the second, which takes their nets up again; the last
# round must end clean.
if {$violations} {
  if {[info exists ::env(ECO_LAST_ROUND)] && $::env(ECO_LAST_ROUND)} {
    utl::error FLW 956 "eco_balance: the route ends with $violations violations"
  }
  utl::warn FLW 963 "eco_balance: the route ends with $violations violations, left to the next round"
}
if {![design_is_routed]} {
  utl::error FLW 955 "eco_balance: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
if {[cell_count] < $cell_count} {
  utl::error FLW 952 "eco_balance: cells were lost, from $cell_count to [cell_count]"
}
utl::info FLW 953 "eco_balance: [expr {[cell_count] - $cell_count}] cells added"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
