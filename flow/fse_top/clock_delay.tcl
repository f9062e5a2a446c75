# The top's tree starts behind a delay line at the corner, so that its sinks are clocked with the
# engines' own sinks: engine pin arrival plus the insertion of the engine's slow view.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port_net [[$block findBTerm clk] getNet]

# engine insertion from the slow view
set engine_lib ""
foreach lib $::env(ADDITIONAL_LIBS) {
  if {[string match *fse_engine_slow.lib $lib]} {
    set engine_lib $lib
  }
}
set file [open $engine_lib]
set text [read $file]
close $file
set start [string first {pin("clk")} $text]
set end [string first "\n    \}\n" $text $start]
set engine_insertion -1
if {$start >= 0 && [regexp {max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} \
      [string range $text $start $end] -> value]} {
  set engine_insertion $value
}
if {$engine_insertion < 0} {
  utl::error FLW 971 "clock_delay: no max_clock_tree_path on the clock pin of $engine_lib"
}

# engine clock pins, and the top's own sinks: flops and fault-list banks
set engine_clock_pins {}
set top_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fse_engine"} {
    lappend engine_clock_pins [get_pins [$inst getName]/clk]
  } elseif {[$master isBlock]} {
    lappend top_sinks [get_pins [$inst getName]/clk]
  } elseif {[string match SDFH* [$master getName]]} {
    lappend top_sinks [get_pins [$inst getName]/CLK]
  }
}
proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set target [expr {[latest_arrival $engine_clock_pins] + $engine_insertion - 10.0}]

# the line grows at its head, the one load of the port net that is no trunk
set roots {}
foreach iterm [$port_net getITerms] {
  if {![string match clktrunk_* [[$iterm getInst] getName]]} {
    lappend roots $iterm
  }
}
set delay_count 0
foreach inst [$block getInsts] {
  if {[string match clkdelay_* [$inst getName]]} {
    incr delay_count
  }
}
set first_count $delay_count
set latest [latest_arrival $top_sinks]
utl::info FLW 974 [format "clock_delay: top sinks latest at %.1f ps, engine sinks at %.1f ps" $latest $target]
while {$latest < $target - 12.0 && $delay_count < $first_count + 40} {
  set pins [lmap iterm $roots {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set location [lmap value [[[lindex $roots 0] getInst] getLocation] {expr {$value / $dbu}}]
  set name clkdelay_[incr delay_count]
  insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name -net_name ${name}_net \
    -location $location
  foreach iterm [[[lindex $roots 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set roots [list [[$iterm getInst] findITerm A]]
    }
  }
  estimate_parasitics -placement
  set latest [latest_arrival $top_sinks]
}
utl::info FLW 975 [format "clock_delay: %d delay buffers, %d new, top sinks latest at %.1f ps" $delay_count \
  [expr {$delay_count - $first_count}] $latest]
