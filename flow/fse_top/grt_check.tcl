# The GCell that grt_prepare.tcl carried the obstruction edges to must be the global router's.
source [file join [file dirname [info script]] grt_gcell.tcl]
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 1014 "grt_check: the global route left no GCell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set expected [grt_gcell_size]
foreach {name list} [list x $xs y $ys] {
  if {[llength $list] < 2 || [lindex $list 1] - [lindex $list 0] != $expected} {
    utl::error FLW 1015 "grt_check: GCell $name step [expr {[lindex $list 1] - [lindex $list 0]}], not $expected as grt_prepare assumed"
  }
}
utl::info FLW 1016 "grt_check: GCell $expected as assumed"
