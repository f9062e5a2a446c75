# die edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set centre [expr {($die_left + $die_right) / 2.0}]

# ports keep 2 um from the corners and leave 1 um either side of clk
set edge_margin 2.0
set clock_gap 1.0

# groups from west to east, following the data flow
set west_groups {bcast_valid bcast_data}
set east_groups {rst_n load_valid load_lane load_fault load_gate load_pin load_polarity
  rec_ready rec_valid rec_data scan_en scan_in scan_out}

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
      utl::error FLW 901 "pins: no port of group $group"
    }
    lappend ports {*}[lsort -dictionary $members]
  }
  return $ports
}

# pins on M5 tracks, four tracks long
proc place_row {ports from to y} {
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $ports]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set index 0
  foreach name $ports {
    set x [expr {$from + $index * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    incr index
  }
}

set west_ports [ports_of_groups $block $west_groups]
set east_ports [ports_of_groups $block $east_groups]

place_row [list clk] $centre $centre $die_bottom
place_row $west_ports [expr {$die_left + $edge_margin}] [expr {$centre - $clock_gap}] $die_bottom
place_row $east_ports [expr {$centre + $clock_gap}] [expr {$die_right - $edge_margin}] $die_bottom

# nothing may be left to the random placer
set placed [expr {1 + [llength $west_ports] + [llength $east_ports]}]
set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 902 "pins: $placed of $total ports placed"
}
