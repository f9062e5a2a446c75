# engines in the two arms, fault-list banks in the elbow

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set engines [instances_of $block fse_engine]
if {[llength $engines] != 4} {
  utl::error FLW 950 "macros: [llength $engines] engines, expected 4"
}
set master [[$block findInst [lindex $engines 0]] getMaster]
set engine_width [expr {[$master getWidth] / $dbu}]
set engine_height [expr {[$master getHeight] / $dbu}]
set channel 12.0

# Each arm stacks two engines whose port edges face across the channel, R0 above and MX below.
# Engines keep their poly direction, so neither arm turns one by 90 degrees.
set west_x $core_left
set south_x [expr {$core_right - $engine_width}]
set west_upper_y [expr {$core_top - $engine_height}]
set west_lower_y [expr {$west_upper_y - $channel - $engine_height}]
set south_lower_y $core_bottom
set south_upper_y [expr {$south_lower_y + $engine_height + $channel}]

# the elbow starts where the arms end
set elbow_x [expr {$west_x + $engine_width}]
set elbow_y [expr {$south_upper_y + $engine_height}]
if {$elbow_x > $south_x || $elbow_y > $west_lower_y} {
  utl::error FLW 951 "macros: the arms overlap at the notch"
}
place_macro -macro_name [lindex $engines 0] -location [list $west_x $west_upper_y] -orientation R0
place_macro -macro_name [lindex $engines 1] -location [list $west_x $west_lower_y] -orientation MX
place_macro -macro_name [lindex $engines 2] -location [list $south_x $south_upper_y] -orientation R0
place_macro -macro_name [lindex $engines 3] -location [list $south_x $south_lower_y] -orientation MX

set banks [instances_of $block fakeram7_2048x39]
if {[llength $banks] != 2} {
  utl::error FLW 952 "macros: [llength $banks] fault-list banks, expected 2"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / $dbu}]
set bank_height [expr {[$master getHeight] / $dbu}]

# The banks stand east of the top's logic, which keeps 72 um at the inner corner and 24 um below
# them. They face each other across a pin channel for the scanner: R180 puts the even bank's pins on
# its east edge and MX keeps the odd bank's on its west edge, both with address and clock at the south end.
set logic_width 72.0
set logic_height 24.0
set pin_channel 12.0
set bank_x [expr {$elbow_x + $logic_width}]
set bank_y [expr {$elbow_y + $logic_height}]
if {$bank_y + $bank_height > $core_top || $bank_x + 2 * $bank_width + $pin_channel > $core_right} {
  utl::error FLW 953 "macros: the fault-list banks do not fit in the elbow"
}
place_macro -macro_name [lindex $banks 0] -location [list $bank_x $bank_y] -orientation R180
set bank_x [expr {$bank_x + $bank_width + $pin_channel}]
place_macro -macro_name [lindex $banks 1] -location [list $bank_x $bank_y] -orientation MX

foreach name [concat $engines $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}
