# The global router's GCell: 15 pitches of the average M2 track step.
proc grt_gcell_size {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
  if {$grid eq "NULL"} {
    utl::error FLW 1010 "grt_prepare: no M2 track grid"
  }
  set tracks [$grid getGridY]
  if {[llength $tracks] < 2} {
    utl::error FLW 1011 "grt_prepare: fewer than two M2 tracks"
  }
  set step [expr {([lindex $tracks end] - [lindex $tracks 0]) / ([llength $tracks] - 1)}]
  return [expr {15 * $step}]
}
