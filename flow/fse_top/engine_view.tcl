# One corner per session: with both loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_{LVT,RVT,SLVT}_${code}_nldm_${date}.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(ENGINE_ODB)
read_sdc $::env(ENGINE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(ENGINE_SPEF)]} {
  read_spef $::env(ENGINE_SPEF)
} else {
  estimate_parasitics -placement
}

# A placed database has no clock tree yet, so its clock stays ideal with the 240 ps that the clock
# budget allows from the engine's clk pin to its sinks.
set has_tree [expr {[string index [file tail $::env(ENGINE_ODB)] 0] >= 4}]
if {$has_tree} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 240 [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The engine's sign-off holds its input nets to the library's default_max_transition of 320 ps, since
# its SDC sets no tighter limit, so the top must deliver the same at the engine's pins.
set max_transition 320

# transitions
# write_timing_model times every input at one transition and the clock at one, so each table is
# gathered from a sweep. An ideal clock has no transition to sweep.
source [file join [file dirname [info script]] view_tables.tcl]
set data_ports [all_inputs -no_clocks]
set clock_port [get_ports clk]
set data_slews {5 10 20 40 80 160 320 640 1280}
set reference_slew 40
if {$has_tree} {
  set clock_slews {5 10 20 40 80 160 320}
} else {
  set clock_slews [list $reference_slew]
}
set sweep $::env(VIEW_DIR)/fse_engine_$corner.sweep
file delete -force $sweep
file mkdir $sweep

# outputs, one model for each clock transition
# write_timing_model leaves every derate out, which suits the outputs because the top derates each
# arc whole. The clock insertion stays scalar and is taken at 40 ps, near what the top's tree
# delivers at the clk pin.
set_input_transition $reference_slew $data_ports
set outputs {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  set model $sweep/fse_engine_$clock_slew.lib
  write_timing_model -library_name fse_engine_$clock_slew $model
  set items [read_model $model]
  dict set outputs $clock_slew [model_tables $items]
  if {$clock_slew == $reference_slew} {
    set reference_items $items
  }
}

# input checks, from each input in turn
# The top cannot derate inside a check, so the checks are timed here with the SDC's derates, from
# an input delay of zero and without uncertainty, which the top adds. Each input is a path group of
# its own, so one search gives the worst margin of every input.
set clock [all_clocks]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
unset_input_delay -clock $clock $data_ports
unset_output_delay -clock $clock [all_outputs]
foreach port $data_ports {
  group_path -name [get_full_name $port] -from $port
}
set checks {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    foreach edge {rise fall} {
      set_input_delay -$edge 0 -clock $clock $data_ports
      dict set checks $clock_slew $data_slew $edge [input_margins $data_ports $clock_port $period $edge]
      unset_input_delay -clock $clock $data_ports
    }
  }
}

set arcs [dict size [dict get $checks $reference_slew [lindex $data_slews 0] rise]]
puts "view: $arcs setup and hold arcs on [llength $data_ports] inputs, over [llength $clock_slews] clock\
  and [llength $data_slews] data transitions"

set view $::env(VIEW_DIR)/fse_engine_$corner.lib
write_view $view fse_engine_$corner $reference_items $outputs $checks $clock_slews $data_slews \
  $reference_slew $max_transition
file delete -force $sweep

# Without a tree the model's clk pin carries the whole unbuffered clock net (near 1 pF) and its wire
# delay as insertion. Both are set to what the tree will present: one clock buffer's input and the
# budgeted 240 ps.
if {!$has_tree} {
  set buffer_cap [get_property [lindex [get_lib_pins */BUFx4_ASAP7_75t_L/A] 0] capacitance]
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set end [string first "\n    \}\n" $text $start]
  set clock_pin [string range $text $start $end]
  regsub {capacitance : [0-9.]+;} $clock_pin "capacitance : $buffer_cap;" clock_pin
  regsub -all {values\("[0-9.]+"\)} $clock_pin {values("240.00000")} clock_pin
  set file [open $view w]
  puts -nonewline $file [string replace $text $start $end $clock_pin]
  close $file
}
if {$corner eq "slow"} {
  set abstract $::env(VIEW_DIR)/fse_engine.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # The abstract's obstructions cover the bounding box of the engine's shapes, which stops 0.27 um
  # short of the outline on the east and west edges. The top's global router put guides into that
  # strip, and the detailed router left shorts there, with vias through the obstruction's edge
  # (release run 03). Every obstruction is widened to the whole outline; the signal pins sit on the
  # north and south edges and were inside the obstructions already.
  # The top's build asks for M6 to be left open and holds it with routing blockages of its own. The
  # global router closes the top routing layer (M7) over any block that obstructs the layer below.
  set file [open $abstract]
  set text [read $file]
  close $file
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "engine_view: no SIZE in $abstract"
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "engine_view: no OBS section in $abstract"
  }
  set obstructions [string range $text $start $end]
  if {![regsub -all {RECT +[-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} $obstructions \
          "RECT  0 0 $width $height ;" obstructions]} {
    error "engine_view: no obstruction rectangle in $abstract"
  }
  if {[info exists ::env(VIEW_OPEN_LAYERS)]} {
    foreach layer $::env(VIEW_OPEN_LAYERS) {
      if {![regsub "\n +LAYER $layer ;(\n +RECT \[^\n\]*)+" $obstructions {} obstructions]} {
        error "engine_view: no $layer obstruction in $abstract"
      }
    }
  }
  set file [open $abstract w]
  puts -nonewline $file [string replace $text $start $end $obstructions]
  close $file
}
