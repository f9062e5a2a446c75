# supply check after pdngen, before any cell is placed
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -floorplanning
  }
}
