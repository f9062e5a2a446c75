source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a clock net behind a gate, found by walking up through buffers
proc gated {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# sinks by kind
set kinds {free {} gated {} bank {}}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend kinds bank [get_pins [$inst getName]/clk]
  } elseif {[string match SDFH* [$master getName]]} {
    set kind [expr {[gated [[$inst findITerm CLK] getNet]] ? "gated" : "free"}]
    dict lappend kinds $kind [get_pins [$inst getName]/CLK]
  }
}

# late and early arrival of the rising edge, by corner and kind of sink
proc arrivals {pins corner side} {
  set times {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 1] eq $corner} {
        lappend times [expr {$time * 1e12}]
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

sta::worst_slack_cmd max
foreach corner {slow fast} {
  set every {}
  foreach kind {free gated bank} {
    set pins [dict get $kinds $kind]
    lassign [arrivals $pins $corner max] late_low late_high
    lassign [arrivals $pins $corner min] early_low early_high
    puts [format "clock %s %-5s %5d sinks: late %.1f to %.1f ps, early %.1f to %.1f ps" \
      $corner $kind [llength $pins] $late_low $late_high $early_low $early_high]
    lappend every {*}$pins
  }
  lassign [arrivals $every $corner max] late_low late_high
  lassign [arrivals $every $corner min] early_low early_high
  puts [format "clock %s all   %5d sinks: late %.1f to %.1f ps (%.1f), early %.1f to %.1f ps (%.1f)" \
    $corner [llength $every] $late_low $late_high [expr {$late_high - $late_low}] \
    $early_low $early_high [expr {$early_high - $early_low}]]
}

foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
