set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# leaf nets of the register tree that reach the clock port through buffers alone
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lappend leaves [list $net {*}[$inst getLocation]]
      break
    }
  }
}

# each macro clock pin joins the nearest of them
foreach pin $::macro_clock_pins {
  lassign $pin inst mterm
  set iterm [$inst findITerm $mterm]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest
  utl::info FLW 951 "cts_repair: [$inst getName]/$mterm on [$nearest getName], [format %.1f [expr {$best / $dbu}]] um from its buffer"
}

# Port delays now count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
