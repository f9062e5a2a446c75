# kit Liberty of one corner, with a run-time copy of each SEQ file
proc asap7_liberty {corner copy_dir} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {L R SL} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$stamp
    }

    # The ICG's clock arc carries a when condition that stops OpenSTA from passing an edge while ENA or SE is
    # held at 1, which leaves the gated registers untimed in shift mode. The copy drops that condition.
    set seq $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    set copy $copy_dir/[file tail $seq]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $seq]} {
      file mkdir $copy_dir
      set stream [open $seq]
      set text [read $stream]
      close $stream
      set dropped [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {!$dropped} {
        puts "note: no ICG arc condition found in [file tail $seq]"
      }
      set stream [open $copy.[pid] w]
      puts -nonewline $stream $text
      close $stream
      file rename -force $copy.[pid] $copy
    }
    lappend files $copy
  }
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_2048x39.lib
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty $file"
    }
  }
  return $files
}
