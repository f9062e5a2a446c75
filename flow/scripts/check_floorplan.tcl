read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] check_common.tcl]

# settings of the flow, from its config.mk
set settings [read_settings [list $::env(CHECK_CONFIG)]]
foreach name {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORE_AREA} {
  if {![dict exists $settings $name]} {
    fail config "$name is not set in $::env(CHECK_CONFIG)"
  }
}

# the specification's layers and die area goal
set limits_file [file join [file dirname [info script]] ../../signoff/[$block getName].limits.toml]
if {[info exists ::env(CHECK_LIMITS)]} {
  set limits_file $::env(CHECK_LIMITS)
}
set limits [read_limits $limits_file]
set top_layer ""
if {[dict exists $limits routing]} {
  set routing [lindex [dict get $limits routing] 0]
  if {[dict exists $routing top_layer]} {
    set top_layer [dict get $routing top_layer]
  }
}
if {[$tech findLayer $top_layer] eq "NULL"} {
  puts "FAIL limits: no routing top_layer of the kit in $limits_file"
  exit 1
}
set area_goal [limits_goal $limits die_area_um2]
if {$area_goal eq ""} {
  fail limits "no die_area_um2 goal in $limits_file"
}

# targets
# The core is sized for 54% at synthesis, and scan twins and repair buffers add up to ten points.
set utilization_target 0.54
set utilization_band {0.52 0.64}
set chain_limit 1000
set clock_port clk
set clock_tolerance 3.0
set bank_master fakeram_256x64
set bank_orientations {MY R0}

set core [$block getCoreArea]
set die [$block getDieArea]

# core outline as configured
set core_setting [lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
if {$core_setting ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
  fail core "database has [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]], config $core_setting"
}

# die area against the goal
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
puts [format "die area %.1f um2, goal at most %s um2" $die_area $area_goal]
verify_area_goal $die_area $area_goal

# utilization
set cell_area 0.0
set macro_area 0.0
set banks {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $bank_master} {
      lappend banks $inst
    }
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  fail utilization [format "%.3f outside %.2f to %.2f around the planned %.2f" $utilization $low $high $utilization_target]
}

# banks: facing pairs on the north edge, sorted by name
set banks [lmap pair [lsort -dictionary -index 0 [lmap bank $banks {list [$bank getName] $bank}]] {lindex $pair 1}]
if {![llength $banks] || [llength $banks] % [llength $bank_orientations]} {
  fail banks "[llength $banks] instances of $bank_master"
}
set index 0
foreach bank $banks {
  set name [$bank getName]
  set box [$bank getBBox]
  set expected [lindex $bank_orientations [expr {$index % [llength $bank_orientations]}]]
  if {[$bank getOrient] ne $expected} {
    fail banks "$name is [$bank getOrient], expected $expected"
  }
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail banks "$name is [$bank getPlacementStatus]"
  }
  if {abs([$box yMax] - [$core yMax]) > 0.05 * $dbu} {
    fail banks "$name top at [um [$box yMax]], north core edge at [um [$core yMax]]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
    fail banks "$name outside the core"
  }
  incr index
}
for {set i 0} {$i + 1 < [llength $banks]} {incr i 2} {
  set west [[lindex $banks $i] getBBox]
  set east [[lindex $banks [expr {$i + 1}]] getBBox]
  if {[$west xMax] >= [$east xMin]} {
    fail banks "[[lindex $banks $i] getName] and [[lindex $banks [expr {$i + 1}]] getName] do not face across a channel"
  }
}
verify_overlaps banks $banks

# keep-out around the banks
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
foreach bank $banks {
  set box [$bank getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [concat $cells $taps] {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      fail keep-out "[$inst getName] within the halo of [$bank getName]"
    }
  }
}

# no rows under the banks
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach bank $banks {
    set bank_box [$bank getBBox]
    if {[$box xMin] < [$bank_box xMax] + $halo_x && [$box xMax] > [$bank_box xMin] - $halo_x
        && [$box yMin] < [$bank_box yMax] + $halo_y && [$box yMax] > [$bank_box yMin] - $halo_y} {
      fail keep-out "row [$row getName] runs under [$bank getName] or its halo"
    }
  }
}

# rows beside the banks either get a tap or are cut away
set tap_columns {}
foreach tap $taps {
  dict lappend tap_columns [[$tap getBBox] yMin] [[$tap getBBox] xMin]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tap_columns [$box yMin]]} {
    foreach x [dict get $tap_columns [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    fail taps "row [$row getName] from [um [$box xMin]] to [um [$box xMax]] at [um [$box yMin]] has no tap"
  }
}

# ports: all on the south edge, on vertical layers up to the top layer, clk at the centre
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail ports "$name has a pin on [$layer getName], above $top_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$bpin getPlacementStatus] ni {FIRM LOCKED}} {
        fail ports "$name is [$bpin getPlacementStatus], not fixed"
      }
      if {[$box yMin] != [$die yMin]} {
        fail ports "$name at [um [$box xMin]] [um [$box yMin]] is not on the south edge"
      }
      if {[$layer getDirection] ne "VERTICAL"} {
        fail ports "$name on [$layer getName], not a vertical layer"
      }
      if {$name eq $clock_port} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre) / $dbu}]
        puts [format "clock port %.2f um from the centre of the south edge" $offset]
        if {$offset > $clock_tolerance} {
          fail ports [format "%s is %.2f um from the centre, more than %.1f" $name $offset $clock_tolerance]
        }
      }
    }
  }
}
verify_supply_pins $top_layer

# routing layers
verify_routing_limit $settings $top_layer $top_level
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail layers "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# scan: every flop a scan flop, by the kit's cell names
lassign [sort_sequentials $cells] scan_flops

# scan enable reaches every scan flop
set enabled [scan_enabled SE]
dict for {inst unused} $scan_flops {
  if {![dict exists $enabled $inst]} {
    fail scan "SE of [$inst getName] is not driven by scan_en"
  }
}

# chains from scan_in[i] to scan_out[i]
set chain 0
set lengths {}
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set end ""
  while {1} {
    set load [next_scan_load $net SI $chain $length]
    if {$load eq ""} {
      break
    }
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst]} {
      fail scan "chain $chain reaches [$inst getName] twice or off the scan flops"
      break
    }
    dict set scan_flops $inst 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail scan "chain $chain ends at [$inst getName] with QN open"
      break
    }
  }
  verify_chain_end $chain $end $length $chain_limit
  lappend lengths $length
  incr chain
}
puts "scan: [dict size $scan_flops] scan flops, chains of [join $lengths {, }]"
verify_chains $scan_flops $lengths "no scan_in ports"

report_failures check_floorplan
