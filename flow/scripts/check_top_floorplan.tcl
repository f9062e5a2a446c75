read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] check_common.tcl]

# settings of the flow, from config.mk and the outline it includes
set settings [read_settings $::env(CHECK_CONFIG)]
foreach name {DIE_AREA MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_DENSITY} {
  if {![dict exists $settings $name]} {
    fail config "$name is not set in $::env(CHECK_CONFIG)"
    dict set settings $name 0
  }
}

# the specification's layers and die area goal
set limits [read_limits $::env(CHECK_LIMITS)]
set top_layer ""
set supply_layer ""
if {[dict exists $limits routing]} {
  set routing [lindex [dict get $limits routing] 0]
  if {[dict exists $routing top_layer] && [dict exists $routing top_supply_layer]} {
    set top_layer [dict get $routing top_layer]
    set supply_layer [dict get $routing top_supply_layer]
  }
}
if {[$tech findLayer $top_layer] eq "NULL" || [$tech findLayer $supply_layer] eq "NULL"} {
  puts "FAIL limits: no routing top_layer and top_supply_layer of the kit in $::env(CHECK_LIMITS)"
  exit 1
}
set area_goal [limits_goal $limits die_area_um2]
if {$area_goal eq ""} {
  fail limits "no die_area_um2 goal in $::env(CHECK_LIMITS)"
}

# targets
set engine_master fse_engine
set engine_places {
  u_engine_0 {R0 west north}
  u_engine_1 {MX west}
  u_engine_2 {R0 east}
  u_engine_3 {MX east south}
}
set bank_master fakeram7_2048x39
set bank_orientations {R180 MX}
set channel_limit 12.0
set edge_tolerance 0.1
set clock_port clk
set clock_tolerance 3.0
set link_ports {instr_* result_*}
set link_span 40.0
set outer_ports {status_*}
set chain_limit 1000

set die [$block getDieArea]
set core [$block getCoreArea]

# die outline as configured, and the notch
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
  set point [odb::Points_get $points $i]
  dict set outline [list [$point getX] [$point getY]] 1
}
set vertices [lsort [dict keys $outline]]
set configured {}
foreach {x y} [dict get $settings DIE_AREA] {
  dict set configured [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] 1
}
if {$vertices ne [lsort [dict keys $configured]]} {
  fail outline "die has vertices $vertices, DIE_AREA gives [lsort [dict keys $configured]]"
}
set corner ""
set notch_x ""
foreach vertex $vertices {
  lassign $vertex x y
  if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
    set corner $vertex
  }
}
foreach x [list [$die xMin] [$die xMax]] {
  foreach y [list [$die yMin] [$die yMax]] {
    if {![dict exists $outline [list $x $y]]} {
      set notch_x $x
      set notch_y $y
    }
  }
}
if {[llength $vertices] != 6 || $corner eq "" || $notch_x eq ""} {
  fail outline "the die is not an L ($vertices)"
  exit 1
}
lassign $corner corner_x corner_y
set notch [odb::Rect]
$notch init [expr {min($corner_x, $notch_x)}] [expr {min($corner_y, $notch_y)}] \
  [expr {max($corner_x, $notch_x)}] [expr {max($corner_y, $notch_y)}]
puts "die [um [$die dx]] x [um [$die dy]] um, notch's inner corner at [um $corner_x] [um $corner_y]"

# die area against the goal
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]
set outline_area [expr {$die_area - [$notch dx] * double([$notch dy]) / $dbu / $dbu}]
puts [format "die area %.1f um2 (bounding box, the L itself %.1f um2), goal at most %s um2" $die_area $outline_area $area_goal]
verify_area_goal $die_area $area_goal

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    lappend cells $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set core_area 0.0
set points [[$block getCoreAreaPolygon] getPoints]
set count [odb::Points_size $points]
for {set i 0} {$i < $count} {incr i} {
  set point [odb::Points_get $points $i]
  set next [odb::Points_get $points [expr {($i + 1) % $count}]]
  set core_area [expr {$core_area + ([$point getX] * double([$next getY]) - [$next getX] * double([$point getY])) / 2}]
}
set core_area [expr {abs($core_area) / $dbu / $dbu}]
set density [expr {$cell_area / $row_area}]
puts [format "utilization %.3f of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), cells fill %.3f of the rows" \
  [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area $density]
if {$density > [dict get $settings PLACE_DENSITY]} {
  fail utilization [format "cells fill %.3f of the rows, above PLACE_DENSITY %s" $density [dict get $settings PLACE_DENSITY]]
}

# engines, by name
foreach name [dict keys $macros] {
  if {$name ni [list $engine_master $bank_master]} {
    fail macros "unexpected macro $name ([llength [dict get $macros $name]] instances)"
  }
}
set engines {}
if {[dict exists $macros $engine_master]} {
  set engines [lsort -dictionary [lmap inst [dict get $macros $engine_master] {$inst getName}]]
}
if {$engines ne [lsort -dictionary [dict keys $engine_places]]} {
  fail engines "instances of $engine_master are [join $engines {, }], expected [join [dict keys $engine_places] {, }]"
}
foreach name [dict keys $engine_places] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set edges [lassign [dict get $engine_places $name] orientation]
  puts "$name [$inst getOrient] at [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  if {[$inst getOrient] ne $orientation} {
    fail engines "$name is [$inst getOrient], expected $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail engines "$name is [$inst getPlacementStatus]"
  }
  foreach edge $edges {
    set offset [dict get [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $edge]
    if {abs($offset) > $edge_tolerance * $dbu} {
      fail engines "$name is [um $offset] um from the core's $edge edge"
    }
  }
}

# fault-list banks, by name
set banks {}
if {[dict exists $macros $bank_master]} {
  set banks [lsort -dictionary [lmap inst [dict get $macros $bank_master] {$inst getName}]]
}
if {[llength $banks] != [llength $bank_orientations]} {
  fail banks "[llength $banks] instances of $bank_master, expected [llength $bank_orientations]"
}
foreach name $banks orientation $bank_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    fail banks "$name is [$inst getOrient], expected $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail banks "$name is [$inst getPlacementStatus]"
  }
}

# macros inside the die, off the notch and apart
set placed [concat {*}[dict values $macros]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || [overlaps $box $notch]} {
    fail macros "[$inst getName] lies outside the die or in the notch"
  }
}
verify_overlaps macros $placed

# Engines that face each other, side by side or stacked, leave a plain channel between them.
# Stacked engines must also face with their port edges, which clk marks.
for {set i 0} {$i < [llength $engines]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $engines]} {incr j} {
    set first [$block findInst [lindex $engines $i]]
    set second [$block findInst [lindex $engines $j]]
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      set gap [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    } elseif {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    } else {
      continue
    }
    puts "channel between [$first getName] and [$second getName]: [um $gap] um"
    if {$gap > $channel_limit * $dbu} {
      fail channels "[um $gap] um between [$first getName] and [$second getName], more than $channel_limit"
    }
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      lassign [expr {[$a yMin] < [$b yMin] ? [list $first $second] : [list $second $first]}] lower upper
      set lower_clock [[$lower findITerm $clock_port] getBBox]
      set upper_clock [[$upper findITerm $clock_port] getBBox]
      if {[$lower_clock yMax] != [[$lower getBBox] yMax] || [$upper_clock yMin] != [[$upper getBBox] yMin]} {
        fail channels "[$upper getName] and [$lower getName] do not face with their port edges"
      }
    }
  }
}

# keep-outs: halos around the macros, nothing in the notch
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set keep_outs {}
foreach inst $placed {
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  lappend keep_outs [$inst getName] $keep_out
}
lappend keep_outs notch $notch
foreach row [$block getRows] {
  dict for {name keep_out} $keep_outs {
    if {[overlaps [$row getBBox] $keep_out]} {
      fail keep-out "row [$row getName] runs under $name or its halo"
    }
  }
}
foreach inst $cells {
  dict for {name keep_out} $keep_outs {
    if {[overlaps [$inst getBBox] $keep_out]} {
      fail keep-out "[$inst getName] within $name or its halo"
    }
  }
}

# ports: fixed, on the outline, on a layer across their edge
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {FIRM LOCKED}} {
    fail ports "$name is [$bterm getFirstPinPlacementStatus], not fixed"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail layers "$name has a pin on [$layer getName], above $top_layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set inner_x [expr {([$box xMin] == $corner_x || [$box xMax] == $corner_x)
        && $y >= [$notch yMin] && $y <= [$notch yMax]}]
      set inner_y [expr {([$box yMin] == $corner_y || [$box yMax] == $corner_y)
        && $x >= [$notch xMin] && $x <= [$notch xMax]}]
      set outer_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
      set outer_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
      set location "[um $x] [um $y]"
      if {[overlaps $box $notch] || !($inner_x || $inner_y || $outer_x || $outer_y)} {
        fail ports "$name at $location is not on the outline"
        continue
      }
      set direction [expr {$inner_x || $outer_x ? "HORIZONTAL" : "VERTICAL"}]
      if {[$layer getDirection] ne $direction} {
        fail ports "$name at $location is on [$layer getName], not a [string tolower $direction] layer"
      }
      set distance [expr {hypot($x - $corner_x, $y - $corner_y) / $dbu}]
      if {$name eq $clock_port} {
        puts [format "%s %.2f um from the notch's inner corner" $name $distance]
        if {$distance > $clock_tolerance} {
          fail ports [format "%s is %.2f um from the notch's inner corner, more than %.1f" $name $distance $clock_tolerance]
        }
      }
      foreach pattern $link_ports {
        if {[string match $pattern $name] && (!($inner_x || $inner_y) || $distance > $link_span)} {
          fail ports [format "%s at %s is not on the notch's inner edges within %.0f um of the corner" $name $location $link_span]
        }
      }
      foreach pattern $outer_ports {
        if {[string match $pattern $name] && !($outer_x || $outer_y)} {
          fail ports "$name at $location is not on the outer edge"
        }
      }
    }
  }
}
verify_supply_pins $supply_layer

# routing layers: signals up to the top layer, only supplies above it
verify_routing_limit $settings $top_layer $top_level
foreach master [dict keys $macros] {
  foreach mterm [[[lindex [dict get $macros $master] 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fail layers "$master pin [$mterm getName] on [$layer getName]"
        }
      }
    }
  }
}
set supply_levels {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$supply} {
        dict set supply_levels [$layer getRoutingLevel] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail layers "[$net getName] has a wire on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$supply} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [odb::dbWirePathShape_layer_get $shape]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fail layers "[$net getName] has a wire on [$layer getName]"
        }
      }
    }
  }
}
for {set level [expr {$top_level + 1}]} {$level <= [[$tech findLayer $supply_layer] getRoutingLevel]} {incr level} {
  if {![dict exists $supply_levels $level]} {
    fail layers "no supply wire on routing level $level"
  }
}
if {[dict size $supply_levels] && [tcl::mathfunc::max {*}[dict keys $supply_levels]] > [[$tech findLayer $supply_layer] getRoutingLevel]} {
  fail layers "supply wires above $supply_layer"
}

# scan: every flop a scan flop, by the kit's cell names
lassign [sort_sequentials $cells] scan_flops gates

# scan enable reaches every scan flop, clock gate and engine
set enabled [scan_enabled {SE scan_en}]
foreach inst [concat [dict keys $scan_flops] $gates [lmap name $engines {$block findInst $name}]] {
  if {![dict exists $enabled $inst]} {
    fail scan "the scan enable of [$inst getName] is not driven by scan_en"
  }
}

# Chains run from scan_in[i] to scan_out[i], either through the top's flops or through one engine's
# chain j, which must be port 8e + j for engine e.
set engine_chain_count 0
foreach mterm [[[ord::get_db] findMaster $engine_master] getMTerms] {
  if {[string match {scan_in*} [$mterm getName]]} {
    incr engine_chain_count
  }
}
set chain 0
set lengths {}
set engine_chains {}
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set end ""
  set through ""
  while {$net ne "NULL"} {
    set load [next_scan_load $net {SI scan_in*} $chain $length]
    if {$load eq ""} {
      break
    }
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
      set engine_index [lsearch -exact $engines [$inst getName]]
      set expected [expr {$engine_index * $engine_chain_count + $bit}]
      if {$engine_index < 0 || $through ne "" || $length || $expected != $chain} {
        fail scan "chain $chain reaches [$inst getName] $pin, expected on scan_in\[$expected\] alone"
        break
      }
      set through "[$inst getName] $bit"
      dict incr engine_chains $through
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    if {![dict exists $scan_flops $inst] || [dict get $scan_flops $inst] || $through ne ""} {
      fail scan "chain $chain reaches [$inst getName] twice, off the scan flops or after an engine"
      break
    }
    dict set scan_flops $inst 1
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail scan "chain $chain ends at [$inst getName] with QN open"
    }
  }
  verify_chain_end $chain $end $length $chain_limit
  if {$through eq ""} {
    lappend lengths $length
  }
  incr chain
}
foreach name $engines {
  set inst [$block findInst $name]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$mterm getName] -> bit] && ![dict exists $engine_chains "$name $bit"]} {
      fail scan "chain $bit of $name is on no scan_in port"
    }
  }
}
puts "scan: [dict size $engine_chains] engine chains, [dict size $scan_flops] scan flops of the top in chains of [join $lengths {, }]"
verify_chains $scan_flops $lengths "no chain of the top's own flops"

report_failures check_top_floorplan
