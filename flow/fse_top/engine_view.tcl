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

# The top derates the whole arc of the engine, so the view is written without derates to count
# them once.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_clock_latency -source 0 [all_clocks]

set view $::env(VIEW_DIR)/fse_engine_$corner.lib
write_timing_model -library_name fse_engine_$corner $view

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
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fse_engine.lef
}
