# Clock gates moved to the root of the register tree and clocked there from taps two buffers below
# the port, one tap a delay class of gated branch. The register tree is then delayed at its root to
# meet the gated sinks.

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
      } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

proc middle {pins} {
  set low 1e9
  set high -1e9
  foreach iterm $pins {
    set late [late_arrival $iterm]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
  }
  return [expr {($low + $high) / 2.0}]
}

proc add_buffer {loads cell name x y} {
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
    -location [list $x $y]
  return [driver_of [[lindex $loads 0] getNet]]
}

proc place_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}


proc gate_branches {gates} {
  set found {}
  foreach inst $gates {
    set sinks [flops_below [[$inst findITerm GCLK] getNet]]
    lappend found [list $inst [expr {[middle $sinks] - [late_arrival [$inst findITerm CLK]]}] $sinks]
  }
  return $found
}

# gates with registers below them
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] \
        && [llength [flops_below [[$inst findITerm GCLK] getNet]]]} {
    lappend gates $inst
  }
}
estimate_parasitics -placement
set gated_set [dict create]
foreach entry [gate_branches $gates] {
  foreach iterm [lindex $entry 2] {
    dict set gated_set $iterm 1
  }
}
set free_pins {}
foreach iterm [flops_below [[$block findBTerm clk] getNet]] {
  if {![dict exists $gated_set $iterm]} {
    lappend free_pins $iterm
  }
}
set gated_pins [dict keys $gated_set]
set root_buffer [driver_of [[lindex $free_pins 0] getNet]]
while {[llength [[[$root_buffer findITerm A] getNet] getBTerms]] == 0} {
  set root_buffer [driver_of [[$root_buffer findITerm A] getNet]]
}
lassign [place_of $root_buffer] root_x root_y
utl::info FLW 990 [format "gate_center: %d gates, %d gated and %d free flops, register tree root %s at %.1f %.1f" \
  [llength $gates] [llength $gated_pins] [llength $free_pins] [$root_buffer getName] $root_x $root_y]

# gates off the leaves, and the builder's buffers that drove only gates and dummy loads
proc drop_idle {net} {
  set live 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      lappend dummies $inst
      continue
    }
    set live 1
  }
  set driver [driver_of $net]
  if {$live || $driver eq "" || ![is_buffer $driver] || [llength [$net getBTerms]]} {
    return 0
  }
  foreach inst $dummies {
    odb::dbInst_destroy $inst
  }
  [$driver findITerm A] disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}
set old_nets {}
foreach inst $gates {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {[lsearch -exact $old_nets $net] < 0} {
    lappend old_nets $net
  }
  $clock_pin disconnect
}
set removed 0
foreach net $old_nets {
  incr removed [drop_idle $net]
}

utl::info FLW 991 "gate_center: $removed gate leaves removed"

# Each gate and the root buffer of its own branch go beside the register tree's root, in pairs on
# adjacent rows, for detailed placement to legalize. The gates are ordered by where their registers
# lie, 10 columns from west to east and by rows from south to north within a column, so that the
# wire from each root buffer to the next level of its branch heads away from the root. The builder
# can't be run on the gated nets again here, since a second run puts the gates back where they were.
set centroids {}
foreach inst $gates {
  set sum_x 0.0
  set sum_y 0.0
  set sinks [flops_below [[$inst findITerm GCLK] getNet]]
  foreach iterm $sinks {
    lassign [center $iterm] pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  lappend centroids [list $inst [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
set per_column [expr {([llength $gates] + 9) / 10}]
set by_x [lsort -real -index 1 $centroids]
set moved 0
for {set column 0} {$column < 10} {incr column} {
  set members [lsort -real -index 2 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
  set band 0
  foreach entry $members {
    set inst [lindex $entry 0]
    set x [expr {$root_x - 36.0 + 8.0 * $column}]
    set y [expr {$root_y - 0.27 * $per_column + 0.54 * $band}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1} {
      [lindex $loads 0] setLocation [expr {round(($x + 1.5) * $dbu)}] [expr {round(($y + 0.27) * $dbu)}]
      incr moved
    }
    incr band
  }
}
utl::info FLW 996 "gate_center: [llength $gates] gates and $moved branch roots moved"

# A branch root beside the trunk can be 100 um from the next level of its branch, and global
# routing then made that wire up to 110 ps. Each root net that reaches past 40 um gets a BUFx16f
# halfway along it.
estimate_parasitics -placement
set repeaters 0
foreach inst $gates {
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [lindex $loads 0]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
      lassign [center $iterm] pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x / $dbu}]
      set sum_y [expr {$sum_y + $pin_y / $dbu}]
    }
  }
  lassign [place_of $root] x y
  set far_x [expr {$sum_x / [llength $pins]}]
  set far_y [expr {$sum_y / [llength $pins]}]
  if {abs($far_x - $x) + abs($far_y - $y) > 40.0} {
    add_buffer $pins BUFx16f_ASAP7_75t_L clkgate_repeater_[incr repeaters] \
      [expr {($x + $far_x) / 2.0}] [expr {($y + $far_y) / 2.0}]
  }
}
utl::info FLW 989 "gate_center: $repeaters branch root nets repeated"

# trunk: a BUFx24 on the port beside the register root, then taps of at most 24 gates
set port [$block findBTerm clk]
set trunk_net [odb::dbNet_create $block clkgate_trunk_net]
$trunk_net setSigType CLOCK
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkgate_trunk]
[$trunk findITerm A] connect [$port getNet]
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {round(($root_x + 2.0) * $dbu)}] [expr {round(($root_y - 2.5) * $dbu)}]
$trunk setPlacementStatus PLACED

proc build_taps {groups trunk_net root_x root_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  foreach members $groups {
    set count [expr {[llength $taps] + 1}]
    set net [odb::dbNet_create $block clkgate_tap_${count}_net]
    $net setSigType CLOCK
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkgate_tap_$count]
    [$tap findITerm A] connect $trunk_net
    [$tap findITerm Y] connect $net
    $tap setLocation [expr {round(($root_x + 2.0 + 2.0 * $count) * $dbu)}] [expr {round(($root_y - 3.0) * $dbu)}]
    $tap setPlacementStatus PLACED
    set pins {}
    foreach inst $members {
      [$inst findITerm CLK] connect $net
      lappend pins [$inst findITerm CLK]
    }
    lappend taps [list $tap $pins]
  }
  return $taps
}

proc chunks {items size} {
  set groups {}
  for {set first 0} {$first < [llength $items]} {incr first $size} {
    lappend groups [lrange $items $first [expr {$first + $size - 1}]]
  }
  return $groups
}

# branch latencies measured on taps in placement order, then the taps built again by class
set taps [build_taps [chunks $gates 24] $trunk_net $root_x $root_y]
estimate_parasitics -placement
set branches [gate_branches $gates]
set lengths [lmap entry $branches {lindex $entry 1}]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 992 [format "gate_center: branches %.1f to %.1f ps" [tcl::mathfunc::min {*}$lengths] $longest]
foreach entry $taps {
  lassign $entry tap pins
  foreach iterm $pins {
    $iterm disconnect
  }
  set net [[$tap findITerm Y] getNet]
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
}

set step 12.0
set classes [dict create]
foreach entry $branches {
  lassign $entry inst branch
  dict lappend classes [expr {int(($longest - $branch) / $step + 0.5)}] $inst
}
set groups {}
dict for {class members} [lsort -stride 2 -integer -index 0 $classes] {
  utl::info FLW 993 "gate_center: class $class, [llength $members] gates"
  lappend groups {*}[chunks $members 24]
}
set taps [build_taps $groups $trunk_net $root_x $root_y]

# Taps are aligned on the latest tap of the first pass, one BUFx2 stage a pass ahead of each early
# tap. The target stays fixed, since a stage overshoots by up to its own delay and a moving target
# would climb every pass.
set gate_sinks [dict create]
foreach entry $branches {
  dict set gate_sinks [[lindex $entry 0] getName] [lindex $entry 2]
}
proc tap_middle {pins gate_sinks} {
  set sinks {}
  foreach iterm $pins {
    lappend sinks {*}[dict get $gate_sinks [[$iterm getInst] getName]]
  }
  return [middle $sinks]
}
estimate_parasitics -placement
set stage_count 0
set heads [lmap entry $taps {lindex $entry 0}]
set middles [lmap entry $taps {tap_middle [lindex $entry 1] $gate_sinks}]
set target [tcl::mathfunc::max {*}$middles]
set steps [lrepeat [llength $taps] 18.0]
for {set pass 1} {$pass <= 8} {incr pass} {
  set padded {}
  set next {}
  foreach head $heads now $middles step $steps {
    if {$target - $now > 0.6 * $step} {
      lassign [place_of $head] x y
      set head [add_buffer [list [$head findITerm A]] BUFx2_ASAP7_75t_L clkgate_stage_[incr stage_count] $x [expr {$y - 0.27}]]
      lappend padded 1
    } else {
      lappend padded 0
    }
    lappend next $head
  }
  set heads $next
  estimate_parasitics -placement
  set before $middles
  set middles [lmap entry $taps {tap_middle [lindex $entry 1] $gate_sinks}]
  set steps [lmap now $middles old $before pad $padded step $steps {expr {$pad ? max($now - $old, 5.0) : $step}}]
  set count [tcl::mathop::+ {*}$padded]
  utl::info FLW 994 [format "gate_center: pass %d, %d taps delayed towards %.1f ps, taps now %s ps" \
    $pass $count $target [join [lmap value $middles {format %.1f $value}] { }]]
  if {!$count} {
    break
  }
}

# Gates still more than half a stage early get one BUFx2 of their own at the clock pin, a pass at a
# time, against the same target.
set trimmed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set count 0
  foreach inst $gates {
    set now [middle [dict get $gate_sinks [$inst getName]]]
    if {$target - $now > 10.0} {
      lassign [place_of $inst] x y
      add_buffer [list [$inst findITerm CLK]] BUFx2_ASAP7_75t_L clkgate_trim_[incr trimmed] $x [expr {$y + 0.54}]
      incr count
    }
  }
  estimate_parasitics -placement
  set middles [lmap inst $gates {middle [dict get $gate_sinks [$inst getName]]}]
  utl::info FLW 997 [format "gate_center: trim pass %d, %d gates delayed, gates end %.1f to %.1f ps" \
    $pass $count [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
  if {!$count} {
    break
  }
}

# register tree or gate trunk delayed at its root, whichever is earlier
set gated_middle [middle $gated_pins]
set free_middle [middle $free_pins]
set free_head $root_buffer
set gate_head $trunk
set top_stages 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set gap [expr {$gated_middle - $free_middle}]
  if {abs($gap) < 10.0} {
    break
  }
  if {$gap > 0} {
    lassign [place_of $free_head] x y
    set free_head [add_buffer [list [$free_head findITerm A]] BUFx12f_ASAP7_75t_L clkfree_stage_[incr top_stages] $x [expr {$y + 0.27}]]
  } else {
    lassign [place_of $gate_head] x y
    set gate_head [add_buffer [list [$gate_head findITerm A]] BUFx12f_ASAP7_75t_L clkgate_top_[incr top_stages] $x [expr {$y - 0.27}]]
  }
  estimate_parasitics -placement
  set gated_middle [middle $gated_pins]
  set free_middle [middle $free_pins]
}
utl::info FLW 995 [format "gate_center: %d tap stages, $trimmed gate stages, %d root stages, gated sinks around %.1f ps, free flops around %.1f ps" \
  $stage_count $top_stages $gated_middle $free_middle]
