set hold_limit 0.08
set slvt_limit 0.35
set start_utilization 0.54
set start_tolerance 0.01

proc area_of {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# cells, macros and core of one database
proc survey {odb} {
  if {![file exists $odb]} {
    error "$odb is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 macro_area 0.0 hold_cells 0 hold_area 0.0 slvt_cells 0 lvt_cells 0 rvt_cells 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + [area_of $master $dbu]}]
      continue
    }
    if {[is_physical $master]} {
      continue
    }
    set area [area_of $master $dbu]
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    }
    switch -regexp -- [$master getName] {
      {_SL$} {dict incr figures slvt_cells}
      {_L$} {dict incr figures lvt_cells}
      {_R$} {dict incr figures rvt_cells}
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set figures utilization [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / [dict get $figures core_area]}]
  dict set figures design [$block getName]
  odb::dbDatabase_destroy $db
  return $figures
}

set level $::env(AREA_LEVEL)
set final [survey $::env(AREA_ODB)]
set design [dict get $final design]
if {$design ne "fse_$level"} {
  error "$::env(AREA_ODB) holds $design, not fse_$level"
}
if {![dict get $final cells]} {
  error "$::env(AREA_ODB) has no standard cells"
}
set hold_share [expr {[dict get $final hold_area] / [dict get $final cell_area]}]
set slvt_share [expr {double([dict get $final slvt_cells]) / [dict get $final cells]}]
set results {}
lappend results [list "hold buffers, share of cell area" [format "%.2f%% (%d cells, %.1f of %.1f um2)" \
  [expr {100 * $hold_share}] [dict get $final hold_cells] [dict get $final hold_area] [dict get $final cell_area]] \
  [format "under %.0f%%" [expr {100 * $hold_limit}]] [expr {$hold_share < $hold_limit}]]
lappend results [list "SLVT, share of cells" [format "%.1f%% (%d of %d, LVT %d, RVT %d)" [expr {100 * $slvt_share}] \
  [dict get $final slvt_cells] [dict get $final cells] [dict get $final lvt_cells] [dict get $final rvt_cells]] \
  [format "at most %.0f%%" [expr {100 * $slvt_limit}]] [expr {$slvt_share <= $slvt_limit}]]
lappend results [list "utilization, this database" [format "%.1f%% (cells %.0f, macros %.0f, core %.0f um2)" \
  [expr {100 * [dict get $final utilization]}] [dict get $final cell_area] [dict get $final macro_area] \
  [dict get $final core_area]] "none" noted]

# The partition's 54% is the figure that the flow starts from, so it is the synthesized netlist over this core.
if {$level eq "engine"} {
  set synthesized [survey $::env(AREA_SYNTH_ODB)]
  set start_share [expr {([dict get $synthesized cell_area] + [dict get $synthesized macro_area]) / [dict get $final core_area]}]
  lappend results [list "utilization of the synthesized netlist" [format "%.1f%% (cells %.0f um2 in %s)" \
    [expr {100 * $start_share}] [dict get $synthesized cell_area] [file tail $::env(AREA_SYNTH_ODB)]] \
    [format "%.0f%% within %.0f" [expr {100 * $start_utilization}] [expr {100 * $start_tolerance}]] \
    [expr {abs($start_share - $start_utilization) <= $start_tolerance}]]
}

puts [format "%-40s %-58s %-16s %s" check figure limit result]
set failed 0
foreach result $results {
  lassign $result check figure limit pass
  if {$pass eq "noted"} {
    puts [format "%-40s %-58s %-16s %s" $check $figure $limit noted]
    continue
  }
  puts [format "%-40s %-58s %-16s %s" $check $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
  incr failed [expr {!$pass}]
}
if {$failed} {
  puts "area_checks: FAIL fse_$level, $failed of [llength $results] checks"
  exit 1
}
puts "area_checks: PASS fse_$level on [file tail $::env(AREA_ODB)]"
