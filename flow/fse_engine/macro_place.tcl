# value banks along the north edge in facing pairs

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set pair_count [expr {[llength $banks] / 2}]
if {$pair_count == 0 || [llength $banks] % 2} {
  utl::error FLW 910 "macro_place: [llength $banks] value banks, expected pairs"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$master getWidth] / $dbu}]
set bank_height [expr {[$master getHeight] / $dbu}]

# pairs abut back to back, so the rest of the width is pin channel
set channel [expr {($core_width - 2 * $pair_count * $bank_width) / $pair_count}]
if {$channel < 0} {
  utl::error FLW 911 "macro_place: core is [format %.2f $core_width] um wide, banks need more"
}
set y [expr {$core_top - $bank_height}]

# even bank mirrored in Y so that its pins face the odd bank across the channel
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set x [expr {$core_left + $pair * (2 * $bank_width + $channel)}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $x $y] -orientation MY
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $x $y] -orientation R0
}
