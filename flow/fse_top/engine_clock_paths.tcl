# shortest and longest clock paths of the engine's slow view, as a dict of min and max
proc engine_clock_tree_paths {} {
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
  set clock_pin [string range $text $start $end]
  set paths {}
  set pattern {_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)}
  foreach kind {min max} {
    if {$start < 0 || ![regexp $kind$pattern $clock_pin -> value]} {
      utl::error FLW 971 "no ${kind}_clock_tree_path on the clock pin of $engine_lib"
    }
    dict set paths $kind $value
  }
  return $paths
}
