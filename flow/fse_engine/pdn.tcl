# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bank edges, in um from the core's west edge
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_left [[$block getCoreArea] xMin]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend edges [expr {([$box xMin] - $core_left) / $dbu}] [expr {([$box xMax] - $core_left) / $dbu}]
  }
}

# A strap pair that crosses a bank edge lands on the ends of the bank's M4 supply pins and gets no
# via there, so the M5 offset is the one on the track grid that keeps every pair furthest from an edge.
set strap_pitch 5.76
set pair_width 0.312
set core_width [expr {[[$block getCoreArea] dx] / $dbu}]
set best_offset 0.0
set best_clearance -1.0
for {set offset 0.0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.048}]} {
  set clearance 1e9
  for {set x $offset} {$x + $pair_width < $core_width} {set x [expr {$x + $strap_pitch}]} {
    foreach edge $edges {
      set gap [expr {max($edge - $x - $pair_width, $x - $edge)}]
      set clearance [expr {min($clearance, $gap)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_offset $offset
  }
}
utl::info FLW 930 "pdn: M5 straps at offset [format %.3f $best_offset] um, [format %.3f $best_clearance] um clear of bank edges"

# core grid, pins on M6 for the straps of the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $best_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# value banks: M4 supply pins under the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}
