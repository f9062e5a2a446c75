# Every clock gate is clocked at one planned arrival, gates with long branches earlier by the
# difference, so that their branches end with the others. Early gates get BUFx2 stages at the
# clock pin, late gates move up to an earlier net of the register tree.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set gate_level 240.0

proc level_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc level_late {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc level_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^BUF} $name] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc level_middle {pins} {
  set low 1e9
  set high -1e9
  foreach iterm $pins {
    set late [level_late $iterm]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
  }
  return [expr {($low + $high) / 2.0}]
}

# a net reaches the clock port through buffers alone
proc level_ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver [level_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

estimate_parasitics -placement

# gates and their branches
set gates {}
set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [level_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    continue
  }
  set branch [expr {[level_middle $sinks] - [level_late [$inst findITerm CLK]]}]
  lappend gates [list $inst $branch]
  lappend branches $branch
}
set sorted [lsort -real $branches]
set common [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
set sinks_end [expr {$gate_level + $common}]
utl::info FLW 975 [format "gate_level: %d gates, branches %.1f to %.1f ps, gates at %.1f ps, gated sinks around %.1f ps" \
  [llength $gates] [lindex $sorted 0] [lindex $sorted end] $gate_level $sinks_end]

# inner nets of the register tree
set tree_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [level_ungated $net]} {
    lappend tree_nets [list $net {*}[$inst getLocation] [level_late [$inst findITerm Y]]]
  }
}

# Late gates move to the latest net that is early enough within 30 um, at most four to a net.
set moved [dict create]
foreach gate $gates {
  lassign $gate inst branch
  set clock_pin [$inst findITerm CLK]
  set wanted [expr {min($gate_level, $sinks_end - $branch)}]
  if {[level_late $clock_pin] <= $wanted + 10.0} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_arrival -1e9
  foreach candidate $tree_nets {
    lassign $candidate net net_x net_y arrival
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
    if {$distance > 30.0 || $arrival > $wanted - 5.0 || ([dict exists $moved $net] && [dict get $moved $net] >= 4)} {
      continue
    }
    if {$arrival > $best_arrival} {
      set best_arrival $arrival
      set best $net
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr moved $best
  }
}
utl::info FLW 976 "gate_level: [expr [join [concat 0 [dict values $moved]] +]] gates moved up the tree"

# one BUFx2 a pass at the clock pin of every gate early by more than half a stage
estimate_parasitics -placement
set stages 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set count 0
  foreach gate $gates {
    lassign $gate inst branch
    set clock_pin [$inst findITerm CLK]
    set wanted [expr {min($gate_level, $sinks_end - $branch)}]
    if {$wanted - [level_late $clock_pin] > 10.0} {
      set name clklevel_[incr stages]
      lassign [$inst getLocation] x y
      insert_buffer -load_pins [list [get_pins [$inst getName]/CLK]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu + 0.54}]]
      incr count
    }
  }
  estimate_parasitics -placement
  utl::info FLW 977 "gate_level: pass $pass, $count gates delayed"
  if {!$count} {
    break
  }
}
set arrivals [lmap gate $gates {level_late [[lindex $gate 0] findITerm CLK]}]
utl::info FLW 978 [format "gate_level: %d stages, gate clock pins %.1f to %.1f ps" $stages \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# leaf buffers left without loads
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
utl::info FLW 979 "gate_level: [llength $idle] idle leaf buffers"
if {[llength $idle]} {
  remove_buffers {*}$idle
}
