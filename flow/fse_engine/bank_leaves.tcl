# Each bank clock pin goes back on the tree through a leaf buffer of its own, clocked the bank
# lead ahead of the mean flop arrival. Nothing else in the tree is padded.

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

proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
  set name clkbank_[incr ::bank_pad_count]
  insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  return [driver_of [[lindex $iterms 0] getNet]]
}

# clock nets below the port, through buffers and gates
proc clock_nets {block} {
  set nets {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output ""
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "" && $output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

estimate_parasitics -placement

# flop arrivals and the ungated inner nets
set flop_sum 0.0
set flop_count 0
set tree_nets {}
foreach net [clock_nets $block] {
  set driver [driver_of $net]
  set gated 0
  set feeds_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_flop [$iterm getInst]]} {
      set flop_sum [expr {$flop_sum + [late_arrival $iterm]}]
      incr flop_count
    } elseif {[is_buffer [$iterm getInst]]} {
      set feeds_buffer 1
    }
  }
  if {$driver eq "" || ![is_buffer $driver] || !$feeds_buffer} {
    continue
  }

  # A gate's delay stages are BUFx2, so a bank leaf there would make the gate late.
  if {[string match clklevel_* [$driver getName]]} {
    continue
  }
  set upstream $net
  while {![llength [$upstream getBTerms]]} {
    set source [driver_of $upstream]
    if {$source eq "" || ![is_buffer $source]} {
      set gated 1
      break
    }
    set upstream [[$source findITerm A] getNet]
  }
  if {!$gated} {
    lappend tree_nets [list $net {*}[$driver getLocation] [late_arrival [$driver findITerm Y]]]
  }
}
if {!$flop_count || ![llength $tree_nets]} {
  error "bank_leaves: no flops ($flop_count) or no inner tree nets ([llength $tree_nets]) on the clock"
}
set flop_mean [expr {$flop_sum / $flop_count}]
set bank_lead 20.0
set bank_target [expr {$flop_mean - $bank_lead}]
utl::info FLW 970 [format "bank_leaves: %d flops, mean late arrival %.1f ps, bank target %.1f ps" \
  $flop_count $flop_mean $bank_target]

# A first leaf on a net 25 ps early gives each bank its own leaf delay, after which the leaf moves
# to the net that suits that delay.
proc net_arrival {net} {
  return [late_arrival [[driver_of $net] findITerm Y]]
}

proc best_net {tree_nets wanted x y} {
  set best ""
  set best_cost 1e18
  foreach candidate $tree_nets {
    lassign $candidate net net_x net_y arrival
    if {$arrival > $wanted + 3.0} {
      continue
    }
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set cost [expr {$wanted - $arrival + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

set ::bank_pad_count 0
set bank_pins {}
foreach pin $::macro_clock_pins {
  lassign $pin inst mterm
  set iterm [$inst findITerm $mterm]
  lassign [center $iterm] x y
  set best [best_net $tree_nets [expr {$bank_target - 25.0}] $x $y]
  if {$best eq ""} {
    error "bank_leaves: no tree net early enough for [$inst getName]"
  }
  $iterm connect $best
  lappend bank_pins $iterm
}
estimate_parasitics -placement
set leaves {}
foreach iterm $bank_pins {
  lappend leaves [pad_pins [list $iterm] BUFx4f_ASAP7_75t_L]
}

# The leaf delay depends on the wire to the bank, so six nets a bank are tried, all banks at once,
# and each bank keeps the latest net that does not pass its target.
estimate_parasitics -placement
set trials {}
foreach iterm $bank_pins leaf $leaves {
  set input [$leaf findITerm A]
  set delay [expr {[late_arrival $iterm] - [net_arrival [$input getNet]]}]
  lassign [center $iterm] x y
  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate net net_x net_y arrival
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    lappend ranked [list [expr {abs($bank_target - $delay - $arrival) + 0.3 * $distance}] $net]
  }
  lappend trials [lmap entry [lrange [lsort -real -index 0 $ranked] 0 5] {lindex $entry 1}]
}
set results [lrepeat [llength $bank_pins] {}]
for {set trial 0} {$trial < 6} {incr trial} {
  foreach leaf $leaves candidates $trials {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [lindex $candidates $trial]
  }
  estimate_parasitics -placement
  set results [lmap iterm $bank_pins found $results {
    concat $found [list [late_arrival $iterm]]
  }]
}
foreach iterm $bank_pins leaf $leaves candidates $trials found $results {
  set best -1
  set best_arrival -1e9
  set earliest 0
  for {set trial 0} {$trial < 6} {incr trial} {
    set arrival [lindex $found $trial]
    if {$arrival <= $bank_target + 6.0 && $arrival > $best_arrival} {
      set best $trial
      set best_arrival $arrival
    }
    if {$arrival < [lindex $found $earliest]} {
      set earliest $trial
    }
  }
  if {$best < 0} {
    set best $earliest
  }
  set input [$leaf findITerm A]
  $input disconnect
  $input connect [lindex $candidates $best]
  utl::info FLW 973 [format "bank_leaves: %s tried %s ps, keeps %s" [[$iterm getInst] getName] \
    [join [lmap value $found {format %.1f $value}] { }] [[lindex $candidates $best] getName]]
}

# short banks get one BUFx2 a pass ahead of their leaf
estimate_parasitics -placement
for {set pass 1} {$pass <= 6} {incr pass} {
  set padded 0
  set next {}
  foreach iterm $bank_pins leaf $leaves {
    if {$bank_target - [late_arrival $iterm] > 10.0} {
      set leaf [pad_pins [list [$leaf findITerm A]] BUFx2_ASAP7_75t_L]
      incr padded
    }
    lappend next $leaf
  }
  set leaves $next
  estimate_parasitics -placement
  if {!$padded} {
    break
  }
}
foreach iterm $bank_pins {
  utl::info FLW 971 [format "bank_leaves: %s at %.1f ps" [[$iterm getInst] getName] [late_arrival $iterm]]
}
utl::info FLW 972 "bank_leaves: $::bank_pad_count bank buffers"
