# Leaf groups of the legalized tree aligned on one target: early groups padded with BUFx2 ahead of
# their leaf buffer, then every leaf buffer resized to the size that ends its group nearest the
# target. Banks aim the bank lead ahead of the flops.
# usage: align_leaves placement|global_routing

proc align_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc align_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc align_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc align_late {iterm} {
  return [get_property [align_pin $iterm] arrival_max_rise]
}

proc align_slew {iterm} {
  return [get_property [align_pin $iterm] slew_max_rise]
}

proc align_middle {sinks} {
  set low 1e9
  set high -1e9
  foreach iterm $sinks {
    set late [align_late $iterm]
    set low [expr {min($low, $late)}]
    set high [expr {max($high, $late)}]
  }
  return [expr {($low + $high) / 2.0}]
}

proc align_worst_slew {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [align_slew $iterm])}]
  }
  return $worst
}

proc align_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc align_insert {iterms cell} {
  set name clkalign_[incr ::align_count]
  insert_buffer -load_pins [lmap iterm $iterms {align_pin $iterm}] -buffer_cell $cell \
    -buffer_name $name -net_name ${name}_net -location [align_center $iterms]
  set inst [align_driver [[lindex $iterms 0] getNet]]
  dict set ::align_new [$inst getName] 1
  return $inst
}

# After a resize, estimating from global routes alone leaves the estimator's invalid set behind
# and the next insert_buffer or repair stops with EST-0104, so a placement estimate comes first.
proc align_estimate {parasitics} {
  if {$parasitics eq "global_routing"} {
    estimate_parasitics -placement
  }
  estimate_parasitics -$parasitics
}

# new and resized cells legalized around the others, then routed when routes exist
proc align_legalize {incremental} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::align_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$incremental} {
    global_route -end_incremental
  }
}

# Leaf groups: every clock net that drives flop or bank clock pins. A group is pure when the
# net drives sinks alone from a buffer, and only pure groups are resized.
proc align_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set sinks {}
    set bank 0
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        lappend sinks $iterm
        set bank 1
      } elseif {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend pending [[$inst findITerm GCLK] getNet]
          set inner 1
        }
      } elseif {[regexp {^(BUF|HB)} $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
          lappend pending $output
          set inner 1
        }
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set driver [align_driver $net]
    set kind [expr {$bank ? "bank" : "flop"}]
    if {$driver ne "" && [align_is_buffer $driver] && !$inner && ![llength [$net getBTerms]]} {
      lappend groups [dict create kind $kind leaf $driver sinks $sinks]
    } else {
      lappend groups [dict create kind $kind leaf "" sinks $sinks]
    }
  }
  return $groups
}

# head of the single-load buffer chain that ends at a leaf
proc align_anchor {leaf} {
  set head $leaf
  while 1 {
    set net [[$head findITerm A] getNet]
    set driver [align_driver $net]
    if {$driver eq "" || ![align_is_buffer $driver] || [llength [$net getITerms]] != 2} {
      break
    }
    set head $driver
  }
  return [$head findITerm A]
}

proc align_report {groups tag} {
  set low 1e9
  set high -1e9
  foreach group $groups {
    foreach iterm [dict get $group sinks] {
      set late [align_late $iterm]
      set low [expr {min($low, $late)}]
      set high [expr {max($high, $late)}]
    }
  }
  utl::info FLW 980 [format "align %s: %d groups, sinks late %.1f to %.1f ps" $tag [llength $groups] $low $high]
}

proc align_goal {group target bank_lead} {
  return [expr {$target - ([dict get $group kind] eq "bank" ? $bank_lead : 0.0)}]
}

# one BUFx2 ahead of the chain of every group in the list
proc align_pad {groups incremental parasitics} {
  if {$incremental} {
    global_route -start_incremental
  }
  foreach group $groups {
    align_insert [list [align_anchor [dict get $group leaf]]] BUFx2_ASAP7_75t_L
  }
  align_legalize $incremental
  align_estimate $parasitics
  return [llength $groups]
}

# each leaf's own delay and worst sink slew at every size, all leaves at once, measured from the
# head of its chain
proc align_trials {groups masters parasitics} {
  set trials [dict create]
  set original {}
  foreach group $groups {
    lappend original [[[dict get $group leaf] getMaster] getName]
  }
  foreach master $masters {
    foreach group $groups {
      set leaf [dict get $group leaf]
      if {[[$leaf getMaster] getName] ne $master} {
        replace_cell [$leaf getName] $master
      }
    }
    align_estimate $parasitics
    foreach group $groups {
      set leaf [dict get $group leaf]
      set sinks [dict get $group sinks]
      dict set trials [$leaf getName] $master \
        [list [expr {[align_middle $sinks] - [align_late [align_anchor $leaf]]}] [align_worst_slew $sinks]]
    }
  }
  foreach group $groups master $original {
    replace_cell [[dict get $group leaf] getName] $master
  }
  align_estimate $parasitics
  return $trials
}

# A leaf may take any size whose sink slew stays within 1.5 times that of the size it had before
# the trials, or 40 ps.
proc align_options {groups trials bank_lead} {
  set options {}
  foreach group $groups {
    set leaf [dict get $group leaf]
    set name [$leaf getName]
    if {![dict exists $::align_size $name]} {
      dict set ::align_size $name [[$leaf getMaster] getName]
    }
    set limit [expr {max(1.5 * [lindex [dict get $trials $name [dict get $::align_size $name]] 1], 40.0)}]
    set head [align_late [align_anchor $leaf]]
    set lead [expr {[dict get $group kind] eq "bank" ? $bank_lead : 0.0}]
    set choices {}
    dict for {master trial} [dict get $trials $name] {
      if {[lindex $trial 1] <= $limit} {
        lappend choices [list $master [expr {$head + [lindex $trial 0] + $lead}]]
      }
    }
    lappend options [list $group [lsort -real -index 1 $choices]]
  }
  return $options
}

proc align_error {choices goal} {
  set error 1e9
  set best ""
  foreach choice $choices {
    if {abs([lindex $choice 1] - $goal) < abs($error)} {
      set error [expr {[lindex $choice 1] - $goal}]
      set best [lindex $choice 0]
    }
  }
  return [list $best $error]
}

proc align_leaves {parasitics {bank_lead 20.0}} {
  set ::align_new [dict create]
  set ::align_size [dict create]
  if {![info exists ::align_count]} {
    set ::align_count 0
  }
  set masters {}
  foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    set cell [lindex [get_lib_cells -quiet */BUFx${size}_ASAP7_75t_L] 0]
    if {$cell ne "" && ![get_property -object_type lib_cell $cell dont_use]} {
      lappend masters BUFx${size}_ASAP7_75t_L
    }
  }
  set incremental [expr {$parasitics eq "global_routing"}]

  align_estimate $parasitics
  set groups [align_groups]
  align_report $groups start

  # first target from the flop groups
  set middles {}
  foreach group $groups {
    if {[dict get $group kind] eq "flop"} {
      lappend middles [align_middle [dict get $group sinks]]
    }
  }
  set sorted [lsort -real $middles]
  set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  utl::info FLW 981 [format "align: flop groups end %.1f to %.1f ps, first target %.1f ps" \
    [lindex $sorted 0] [lindex $sorted end] $target]

  # Groups without a leaf buffer of their own get one, so that they can be trimmed too.
  if {$incremental} {
    global_route -start_incremental
  }
  set leafless 0
  set next {}
  set skipped 0
  foreach group $groups {
    if {[dict get $group leaf] eq ""} {
      if {[align_goal $group $target $bank_lead] - [align_middle [dict get $group sinks]] > 10.0} {
        dict set group leaf [align_insert [dict get $group sinks] BUFx4f_ASAP7_75t_L]
        incr leafless
      } else {
        incr skipped
        continue
      }
    }
    lappend next $group
  }
  set groups $next
  align_legalize $incremental
  align_estimate $parasitics
  utl::info FLW 988 "align: $leafless leaf buffers added, $skipped groups without a leaf left as they are"

  # one BUFx2 a pass ahead of every group early by more than half a stage
  set pads 0
  set trials ""
  for {set round 1} {$round <= 3} {incr round} {
    set padded 0
    for {set pass 1} {$pass <= 10} {incr pass} {
      set early {}
      foreach group $groups {
        if {[align_goal $group $target $bank_lead] - [align_middle [dict get $group sinks]] > 10.0} {
          lappend early $group
        }
      }
      if {![llength $early]} {
        break
      }
      incr padded [align_pad $early $incremental $parasitics]
      utl::info FLW 982 [format "align: round %d, pad pass %d, %d groups padded towards %.1f ps" \
        $round $pass [llength $early] $target]
    }
    incr pads $padded
    if {$padded || $trials eq ""} {
      set trials [align_trials $groups $masters $parasitics]
    }

    # The target stays at the 90th percentile of the flop groups, so that the mean arrival, which
    # the port delays follow, does not rise with the latest groups.
    if {$round == 1} {
      set options [align_options $groups $trials $bank_lead]
      set latest -1e9
      foreach option $options {
        set latest [expr {max($latest, [lindex $option 1 0 1])}]
      }
      set target [expr {min($latest, $target)}]
      utl::info FLW 981 [format "align: target %.1f ps" $target]
      continue
    }

    # Every leaf takes the size nearest to the target, predicted from its group's present arrival
    # and the trial difference between sizes, since pads and resizing move the heads of
    # neighbouring chains. Later passes touch only groups more than 3 ps off.
    for {set pass 1} {$pass <= 3} {incr pass} {
      set resized 0
      set errors {}
      foreach group $groups {
        set leaf [dict get $group leaf]
        set name [$leaf getName]
        set now [align_middle [dict get $group sinks]]
        set goal [align_goal $group $target $bank_lead]
        set present [lindex [dict get $trials $name [[$leaf getMaster] getName]] 0]
        set limit [expr {max(1.5 * [lindex [dict get $trials $name [dict get $::align_size $name]] 1], 40.0)}]
        set choices {}
        dict for {master trial} [dict get $trials $name] {
          if {[lindex $trial 1] <= $limit} {
            lappend choices [list $master [expr {$now + [lindex $trial 0] - $present}]]
          }
        }
        set choices [lsort -real -index 1 $choices]
        lassign [align_error $choices $goal] best error
        lappend errors [list $name [expr {$now - $goal}] $error [lindex $choices 0 1] [lindex $choices end 1]]
        if {($pass == 1 || abs($now - $goal) > 3.0) && $best ne [[$leaf getMaster] getName]} {
          replace_cell $name $best
          dict set ::align_new $name 1
          incr resized
        }
      }
      align_estimate $parasitics
      set worst [tcl::mathfunc::max {*}[lmap entry $errors {expr {abs([lindex $entry 1])}}]]
      utl::info FLW 983 [format "align: round %d, resize pass %d, worst error before %.1f ps, %d leaves resized" \
        $round $pass $worst $resized]
      foreach entry [concat [lrange [lsort -real -decreasing -index 1 $errors] 0 1] [lrange [lsort -real -index 1 $errors] 0 1]] {
        utl::info FLW 987 [format "align: leaf %s off by %.1f ps, predicted %.1f ps, reach %.1f to %.1f ps" {*}$entry]
      }
      if {!$resized} {
        break
      }
    }
    if {$incremental} {
      global_route -start_incremental
    }
    align_legalize $incremental
    align_estimate $parasitics
    set early 0
    foreach group $groups {
      if {[align_goal $group $target $bank_lead] - [align_middle [dict get $group sinks]] > 10.0} {
        incr early
      }
    }
    if {!$early} {
      break
    }
  }
  align_report $groups end
  utl::info FLW 984 "align: $pads pads, [dict size $::align_new] cells new or resized"
}
