set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# a net reaches the clock port through buffers alone
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flop clock pins below a net, through buffers
proc flops_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend pins $iterm
      } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

proc group_late {group} {
  set worst -1e9
  foreach iterm [dict get $group sinks] {
    set worst [expr {max($worst, [late_arrival $iterm])}]
  }
  return $worst
}

proc group_spread {groups kind} {
  set low 1e9
  set high -1e9
  set early_low 1e9
  set early_high -1e9
  foreach group $groups {
    if {[dict get $group kind] ne $kind} {
      continue
    }
    foreach iterm [dict get $group sinks] {
      set late [late_arrival $iterm]
      set early [early_arrival $iterm]
      set low [expr {min($low, $late)}]
      set high [expr {max($high, $late)}]
      set early_low [expr {min($early_low, $early)}]
      set early_high [expr {max($early_high, $early)}]
    }
  }
  utl::info FLW 960 [format "cts_balance: %-5s sinks late %.1f to %.1f ps, early %.1f to %.1f ps" \
    $kind $low $high $early_low $early_high]
}

# One buffer goes ahead of the pins, at their centre, on a net of its own.
proc pad_pins {iterms cell} {
  set pins {}
  set x 0
  set y 0
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lassign [center $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name clkpad_[incr ::clock_pad_count]
  insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  return [driver_of [[lindex $iterms 0] getNet]]
}

# inner tree nets, each with its driver's place and output arrival
estimate_parasitics -placement
set tree_nets {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || ![regexp {^clkbuf_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clkbuf_} [[$iterm getInst] getName]]} {
      set feeds_tree 1
    }
  }
  if {$feeds_tree} {
    lappend tree_nets [list $net {*}[$inst getLocation] [late_arrival [$inst findITerm Y]]]
  }
}

# sink groups: each clock gate with its flops, each leaf buffer with its free flops
set groups {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set clock_pin [$inst findITerm CLK]
    set sinks [flops_below [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set latest [group_late [dict create sinks $sinks]]
    lappend gates [list $inst [expr {$latest - [late_arrival $clock_pin]}] $latest]
    lappend groups [dict create kind gated entry [list $clock_pin] sinks $sinks lead 0.0]
  } elseif {[is_buffer $inst] && [regexp {^clkbuf_} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated $net]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == [llength [$net getITerms]] - 1} {
      lappend groups [dict create kind free entry [list [$inst findITerm A]] sinks $sinks lead 0.0]
    } elseif {[llength $sinks]} {
      lappend groups [dict create kind free entry $sinks sinks $sinks lead 0.0]
    }
  }
}

set target -1e9
foreach group $groups {
  if {[dict get $group kind] eq "free"} {
    set target [expr {max($target, [group_late $group])}]
  }
}
group_spread $groups free
group_spread $groups gated
utl::info FLW 961 [format "cts_balance: free flops latest at %.1f ps" $target]

# The builder hangs every gate on a leaf, so the branches of the larger gates end up to 150 ps
# after the free flops. The latest gates move up to a nearby inner net that is early enough for
# their own branch, at most four to a net, since unlimited loading slowed the free flops by 90 ps.
set gates [lsort -real -decreasing -index 2 $gates]
set moved {}
foreach gate $gates {
  lassign $gate inst branch latest
  if {$latest <= $target + 10.0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  lassign [center $clock_pin] x y
  set wanted [expr {$target - $branch}]
  set best ""
  set best_cost 1e18
  foreach candidate $tree_nets {
    lassign $candidate net net_x net_y arrival
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$distance > 30.0 || [dict exists $moved $net] && [dict get $moved $net] >= 4} {
      continue
    }
    set cost [expr {max($wanted - $arrival, 3.0 * ($arrival - $wanted)) + 0.5 * $distance}]
    if {$cost < $best_cost && $arrival + $branch < $latest - 10.0} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr moved $best
  }
}
utl::info FLW 965 "cts_balance: [expr [join [concat 0 [dict values $moved]] +]] gates moved up the tree"

estimate_parasitics -placement
group_spread $groups free
group_spread $groups gated

# leaf buffers left without loads
# remove_buffers strips every buffer when it is given no names, hence the guard.
set idle {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    lappend idle [$inst getName]
  }
}
utl::info FLW 964 "cts_balance: [llength $idle] idle leaf buffers"
estimate_parasitics -placement
if {[llength $idle]} {
  remove_buffers {*}$idle
}

# each bank on a leaf buffer of its own, hung like the gates
# A bank is clocked 20 ps before the flops, at the early edge of the skew budget, since its
# inputs need 50 ps of hold at every corner and have most of a cycle of setup slack.
# The resizer stops with EST-0104 after a bare odb connect, so the parasitics are estimated
# again before the leaf buffers go in.
set ::clock_pad_count 0
set bank_lead 20.0
set latest -1e9
foreach group $groups {
  set latest [expr {max($latest, [group_late $group])}]
}
set bank_pins {}
foreach pin $::macro_clock_pins {
  lassign $pin inst mterm
  set iterm [$inst findITerm $mterm]
  lassign [center $iterm] x y
  set best ""
  set best_cost 1e18
  foreach candidate $tree_nets {
    lassign $candidate net net_x net_y arrival
    if {$arrival > $latest - $bank_lead - 40.0} {
      continue
    }
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    set cost [expr {$latest - $arrival + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  $iterm connect $best
  lappend bank_pins $iterm
}
estimate_parasitics -placement
foreach iterm $bank_pins {
  set leaf [pad_pins [list $iterm] BUFx4f_ASAP7_75t_L]
  lappend groups [dict create kind bank entry [list [$leaf findITerm A]] sinks [list $iterm] lead $bank_lead]
}

# Early groups get one more buffer a pass, until each ends within most of a step of the latest.
# The target stays that of the first pass, since a buffer ahead of a leaf buffer adds more than
# its own delay and the latest would otherwise climb every pass.
estimate_parasitics -placement
set arrivals {}
set target -1e9
foreach group $groups {
  set arrival [group_late $group]
  lappend arrivals $arrival
  set target [expr {max($target, $arrival + [dict get $group lead])}]
}
set pad_cell BUFx2_ASAP7_75t_L
set steps [lrepeat [llength $groups] 18.0]
for {set pass 1} {$pass <= 10} {incr pass} {
  set padded {}
  set next {}
  foreach group $groups arrival $arrivals step $steps {
    if {$target - [dict get $group lead] - $arrival > 0.7 * $step} {
      set entry [dict get $group entry]
      set cell [expr {[llength $entry] > 1 ? "BUFx6f_ASAP7_75t_L" : $pad_cell}]
      set buffer [pad_pins $entry $cell]
      dict set group entry [list [$buffer findITerm A]]
      lappend padded 1
    } else {
      lappend padded 0
    }
    lappend next $group
  }
  set groups $next
  estimate_parasitics -placement
  set next {}
  set next_steps {}
  foreach group $groups arrival $arrivals step $steps pad $padded {
    set now [group_late $group]
    lappend next $now
    lappend next_steps [expr {$pad ? max($now - $arrival, 5.0) : $step}]
  }
  set arrivals $next
  set steps $next_steps
  set count [expr [join $padded +]]
  utl::info FLW 962 [format "cts_balance: pass %d, %d groups padded towards %.1f ps" $pass $count $target]
  if {!$count} {
    break
  }
}

estimate_parasitics -placement
group_spread $groups free
group_spread $groups gated
group_spread $groups bank
utl::info FLW 963 "cts_balance: $::clock_pad_count pad buffers"
