# links at the notch's inner corner, status on the outer north edge, scan on the outer east edge

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# the notch's inner corner is the one vertex of the L off the bounding box
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
  set point [odb::Points_get $points $i]
  if {[$point getX] ni [list [$die xMin] [$die xMax]] && [$point getY] ni [list [$die yMin] [$die yMax]]} {
    set corner_x [expr {[$point getX] / $dbu}]
    set corner_y [expr {[$point getY] / $dbu}]
  }
}
if {![info exists corner_x]} {
  utl::error FLW 954 "pins: the die is not an L"
}

proc ports_of_groups {block groups} {
  set ports {}
  foreach group $groups {
    set members {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regsub {\[[0-9]+\]$} $name {}] eq $group} {
        lappend members $name
      }
    }
    if {![llength $members]} {
      utl::error FLW 955 "pins: no port of group $group"
    }
    lappend ports {*}[lsort -dictionary $members]
  }
  return $ports
}

# Pins go on tracks from one point along an edge. side names the direction into the die, and as a
# pin is centred on its location, it is set half its length inward.
proc place_line {ports layer side x y step} {
  set length 0.192
  set width 0.024
  set track_offset 0.012
  set track_pitch 0.048
  set inward [dict get {north 1 south -1 east 1 west -1} $side]
  foreach name $ports {
    if {$side in {north south}} {
      set along [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
      set location [list $along [expr {$y + $inward * $length / 2}]]
      set size [list $width $length]
      set x [expr {$x + $step}]
    } else {
      set along [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
      set location [list [expr {$x + $inward * $length / 2}] $along]
      set size [list $length $width]
      set y [expr {$y + $step}]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# Each link spreads over 38 um of its notch edge, within the 40 um that the links are allowed.
set link_span 38.0

# clock and reset at the corner
place_line [list clk] M4 east $corner_x [expr {$corner_y - 0.6}] 0
place_line [list rst_n] M5 north [expr {$corner_x - 0.6}] $corner_y 0

# instruction link westward along the notch's north edge
set ports [ports_of_groups $block {instr_valid instr_ready instr_data}]
set step [expr {$link_span / [llength $ports]}]
place_line $ports M5 north [expr {$corner_x - 0.6 - $step}] $corner_y [expr {-$step}]

# result link southward along the notch's east edge
set ports [ports_of_groups $block {result_valid result_ready result_data}]
set step [expr {$link_span / [llength $ports]}]
place_line $ports M4 east $corner_x [expr {$corner_y - 0.6 - $step}] [expr {-$step}]

# campaign status along the elbow's north edge, above the fault-list banks
set ports [ports_of_groups $block {status_busy status_done status_error status_detected status_undetected status_pattern}]
set step 0.96
place_line $ports M5 south [expr {$corner_x + 24.0}] $die_top $step

# Engine chains leave the outer east edge level with the channel of their arm, as macros.tcl
# stacks the engines, and the top's own chains and scan_en leave between the arms.
set core [$block getCoreArea]
set engine_height [expr {[[[ord::get_db] findMaster fse_engine] getHeight] / $dbu}]
set channel 12.0
set west_channel_y [expr {[$core yMax] / $dbu - $engine_height - $channel / 2}]
set south_channel_y [expr {[$core yMin] / $dbu + $engine_height + $channel / 2}]
set step 0.288
foreach {first last y} [list 0 15 $west_channel_y 16 31 $south_channel_y] {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_line $ports M4 west $die_right [expr {$y - $step * [llength $ports] / 2}] $step
}
set ports [list scan_en]
for {set bit 32} {$bit < 36} {incr bit} {
  lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_line $ports M4 west $die_right [expr {$corner_y + 24.0}] $step

# nothing may be left to the random placer
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 956 "pins: [$bterm getName] has no place"
  }
}
