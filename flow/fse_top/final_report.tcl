# The platform gives M8 and M9 no resistance, which stops the power analysis with PSM-0021 once
# straps run there. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L's notch is held by obstructions that the database reserves, and the stock step that clears
# obstructions before the final DEF stops with ODB-1111 on them, so those are kept.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_unreserved
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_unreserved $obstruction
  }
}
