set failures {}

# the first five failures of each topic are printed
proc fail {topic message} {
  global failures
  dict incr failures $topic
  if {[dict get $failures $topic] <= 5} {
    puts "FAIL $topic: $message"
  }
}

proc report_failures {script} {
  global failures
  dict for {topic count} $failures {
    if {$count > 5} {
      puts "FAIL $topic: [expr {$count - 5}] more"
    }
  }
  if {[dict size $failures]} {
    puts "$script: [tcl::mathop::+ {*}[dict values $failures]] failures"
    exit 1
  }
  puts "$script: pass"
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc verify_overlaps {topic insts} {
  for {set i 0} {$i < [llength $insts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
      if {[overlaps [[lindex $insts $i] getBBox] [[lindex $insts $j] getBBox]]} {
        fail $topic "[[lindex $insts $i] getName] overlaps [[lindex $insts $j] getName]"
      }
    }
  }
}

# exported settings of the flow's makefiles
proc read_settings {files} {
  set settings {}
  foreach file $files {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
      }
    }
    close $stream
  }
  return $settings
}

# tables of the limits file, each a list of entries
proc read_limits {file} {
  set limits {}
  set section ""
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    regsub {(^|\s+)#.*$} $line {} line
    if {[regexp {^\s*\[\[(.+)\]\]\s*$} $line -> section]} {
      dict lappend limits $section {}
    } elseif {[regexp {^\s*\[(.+)\]\s*$} $line -> section]} {
      dict set limits $section [list {}]
    } elseif {$section ne "" && [regexp {^\s*(\w+)\s*=\s*"?([^"]*?)"?\s*$} $line -> key value]} {
      set entries [dict get $limits $section]
      lset entries end [dict replace [lindex $entries end] $key $value]
      dict set limits $section $entries
    }
  }
  close $stream
  return $limits
}

proc limits_goal {limits figure} {
  set maximum ""
  if {[dict exists $limits goal]} {
    foreach goal [dict get $limits goal] {
      if {[dict exists $goal figure] && [dict get $goal figure] eq $figure && [dict exists $goal max]} {
        set maximum [dict get $goal max]
      }
    }
  }
  return $maximum
}

proc verify_area_goal {die_area goal} {
  if {$goal ne "" && $die_area > $goal} {
    fail area [format "die area %.1f um2 misses the goal of at most %s um2" $die_area $goal]
  }
}

proc verify_supply_pins {layer} {
  foreach net {VDD VSS} {
    set layers {}
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    if {[dict keys $layers] ne $layer} {
      fail ports "$net pins on [dict keys $layers], expected $layer only"
    }
  }
}

proc verify_routing_limit {settings top_layer top_level} {
  if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fail layers "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], expected $top_layer"
  }
  if {[[ord::get_db_block] getMaxRoutingLayer] != $top_level} {
    fail layers "the database routes up to level [[ord::get_db_block] getMaxRoutingLayer], expected $top_layer"
  }
}

# scan flops and clock gates, by the kit's cell names
proc sort_sequentials {cells} {
  set scan_flops {}
  set gates {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set scan_flops $inst 0
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      fail scan "[$inst getName] ($master) is not a rising-edge scan flop"
    }
  }
  return [list $scan_flops $gates]
}

# loads of a net, through buffers
proc reached {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc scan_enabled {pins} {
  set enabled {}
  foreach load [reached [[[ord::get_db_block] findBTerm scan_en] getNet]] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] in $pins} {
      dict set enabled [$load getInst] 1
    }
  }
  return $enabled
}

# the one scan load a chain goes on to, or "" where it branches or stops
proc next_scan_load {net pins chain length} {
  set next {}
  foreach load [reached $net] {
    if {[string match *dbBTerm* $load] && [string match "scan_out*" [$load getName]]} {
      lappend next $load
    } elseif {[string match *dbITerm* $load]} {
      foreach pin $pins {
        if {[string match $pin [[$load getMTerm] getName]]} {
          lappend next $load
          break
        }
      }
    }
  }
  if {[llength $next] != 1} {
    fail scan "chain $chain branches or stops after $length flops ([llength $next] scan loads)"
    return ""
  }
  return [lindex $next 0]
}

proc verify_chain_end {chain end length limit} {
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fail scan "chain $chain ends at $end"
  }
  if {$length > $limit} {
    fail scan "chain $chain has $length flops, more than $limit"
  }
}

proc verify_chains {scan_flops lengths empty} {
  set unchained 0
  dict for {inst used} $scan_flops {
    if {!$used} {
      incr unchained
    }
  }
  if {![llength $lengths]} {
    fail scan $empty
  } elseif {$unchained} {
    fail scan "$unchained scan flops on no chain"
  } elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + [tcl::mathfunc::max {*}$lengths] / 50} {
    fail scan "chains are not balanced ([join $lengths {, }])"
  }
}
