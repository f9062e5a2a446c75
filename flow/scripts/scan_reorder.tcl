# Scan chains reordered along the clock tree once it is built. Flops that share a clock net follow
# each other, so that a shift path shares its launch and capture clocks up to the last wire, and the
# derates leave it no hold miss. Only scan inputs move: every flop keeps its output net, each run of
# flops keeps its first net and its last flop, so that whatever follows a run is untouched.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock nets from the clock port down to the flop, through buffers, inverters and clock gates
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $path] < 64} {
    set path [linsert $path 0 [$net getName]]
    set driver [driver_iterm $net]
    if {[llength [$net getBTerms]] || $driver eq ""} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc flop_entry {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [clock_path $inst]]
}

# Depth-first through the clock tree. The children of each net, single flops and subtrees, are
# visited nearest first from where the chain stands.
proc tree_order {flops depth x y} {
  set items {}
  set groups [dict create]
  foreach flop $flops {
    set path [lindex $flop 3]
    if {[llength $path] <= $depth} {
      lappend items [list flop [list $flop] [lindex $flop 1] [lindex $flop 2]]
    } else {
      dict lappend groups [lindex $path $depth] $flop
    }
  }
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend items [list group $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] kind members
    set items [lreplace $items $best $best]
    if {$kind eq "flop" || [llength $members] == 1} {
      lappend order {*}$members
    } else {
      lappend order {*}[tree_order $members [expr {$depth + 1}] $x $y]
    }
    set x [lindex $order end 1]
    set y [lindex $order end 2]
  }
  return $order
}

# runs of flops whose scan input is the previous flop's output
set next_flop [dict create]
set has_previous [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "" && [is_scan_flop [$driver getInst]] && [[$driver getMTerm] getName] eq "QN"} {
    dict set next_flop [[$driver getInst] getName] $inst
    dict set has_previous [$inst getName] 1
  }
}

set runs 0
set moved 0
set cross_before 0
set cross_after 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [dict exists $has_previous [$inst getName]] \
        || ![dict exists $next_flop [$inst getName]]} {
    continue
  }
  set run [list $inst]
  while {[dict exists $next_flop [[lindex $run end] getName]]} {
    lappend run [dict get $next_flop [[lindex $run end] getName]]
  }
  if {[llength $run] < 3} {
    continue
  }
  incr runs
  set head_net [[[lindex $run 0] findITerm SI] getNet]
  set last [lindex $run end]
  set entries [lmap flop [lrange $run 0 end-1] {flop_entry $flop}]
  set head_driver [driver_iterm $head_net]
  if {$head_driver ne ""} {
    lassign [[$head_driver getInst] getLocation] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
  } else {
    lassign [lindex $entries 0] -> x y
  }
  set order [concat [tree_order $entries 0 $x $y] [list [flop_entry $last]]]

  foreach before [lrange $run 0 end-1] after [lrange $run 1 end] {
    if {[[$before findITerm CLK] getNet] ne [[$after findITerm CLK] getNet]} {
      incr cross_before
    }
  }
  set previous $head_net
  set previous_clock ""
  foreach entry $order {
    set flop [lindex $entry 0]
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne $previous} {
      $scan_in disconnect
      $scan_in connect $previous
      incr moved
    }
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      incr cross_after
    }
    set previous_clock $clock
    set previous [[$flop findITerm QN] getNet]
  }
}
utl::info FLW 945 "scan_reorder: $runs runs, $moved scan inputs moved, shifts between clock nets $cross_before before and $cross_after after"
