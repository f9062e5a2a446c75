# The top's tree starts behind a delay line at the corner, so that the middle of its sinks' window
# meets the middle of the engines' sinks: engine pin arrival plus the mean of the slow view's
# shortest and longest clock paths. The line is made of the trunks' clock buffer, stepped apart like
# the trunk, so that it scales across corners as the trunks and the engines' trees do.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set port_net [[$block findBTerm clk] getNet]

# engine insertion from the slow view
source [file join [file dirname [info script]] engine_clock_paths.tcl]
set insertion [engine_clock_tree_paths]
set engine_insertion [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]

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
proc arrival_window {pins} {
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}
proc window_middle {pins} {
  lassign [arrival_window $pins] earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}
set target [expr {[window_middle $engine_clock_pins] + $engine_insertion}]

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

# Each new buffer goes 5 um further into the elbow, diagonally from the root, up to 25 um, then back.
set delay_cell BUFx12f_ASAP7_75t_L
set delay_step 5.0
set head [lmap value [[[lindex $roots 0] getInst] getLocation] {expr {$value / $dbu}}]
lassign [arrival_window $top_sinks] earliest latest
utl::info FLW 974 [format "clock_delay: top sinks %.1f to %.1f ps, middle of the engines' sinks at %.1f ps" \
  $earliest $latest $target]
set middle [window_middle $top_sinks]
set step_delay 15.0
while {$middle < $target - $step_delay / 2 && $delay_count < $first_count + 40} {
  set pins [lmap iterm $roots {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set leg [expr {($delay_count - $first_count) % 10}]
  set offset [expr {$delay_step * ($leg < 5 ? $leg + 1 : 10 - $leg)}]
  set location [list [expr {[lindex $head 0] + $offset}] [expr {[lindex $head 1] + $offset}]]
  set name clkdelay_[incr delay_count]
  insert_buffer -load_pins $pins -buffer_cell $delay_cell -buffer_name $name -net_name ${name}_net \
    -location $location
  foreach iterm [[[lindex $roots 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set roots [list [[$iterm getInst] findITerm A]]
    }
  }
  estimate_parasitics -placement
  set before $middle
  set middle [window_middle $top_sinks]
  set step_delay [expr {max($middle - $before, 5.0)}]
}
lassign [arrival_window $top_sinks] earliest latest
utl::info FLW 975 [format "clock_delay: %d delay buffers, %d new, top sinks %.1f to %.1f ps" $delay_count \
  [expr {$delay_count - $first_count}] $earliest $latest]
