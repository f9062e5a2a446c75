# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Macro clock pins leave the clock net while the tree is built, since the builder would give the
# macros a tree of their own, and they join the register tree afterwards.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      lappend ::macro_clock_pins [list $inst [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 950 "cts_prepare: [llength $::macro_clock_pins] macro clock pins held off the tree"

# The builder takes its dummy loads from any flavour, and clock cells stay LVT.
set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}
