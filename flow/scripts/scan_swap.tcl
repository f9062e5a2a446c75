# scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7 scan_replace crashes, so each DFFHQN is rebuilt as its SDFH twin by hand. Both have only QN
# and capture D in functional mode, so the logic keeps its polarity. The twin is always LVT.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_[A-Z]+$} $master_name -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# any other register but a macro would fall outside the chains
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set master_name [get_property $cell ref_name]
  if {![string match SDFH* $master_name] && ![[[ord::get_db] findMaster $master_name] isBlock]} {
    lappend plain "[get_full_name $cell] ($master_name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 920 "scan_swap: [llength $plain] registers without a scan twin: [lrange $plain 0 9]"
}
utl::info FLW 921 "scan_swap: $swapped flops now scan flops"
