# the top's own edits ahead of the ECO's repair: the delay line, and a buffer at every signal port
# that meets logic directly, which repair can leave when it takes a port buffer out
source [file dirname [info script]]/clock_delay.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer \
      -net_name port_buffer_net -location $location
  } else {
    if {[llength $drivers] == 1 && ![llength $loads] \
          && [string match BUF* [[[lindex $drivers 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer \
      -net_name port_buffer_net -location $location
  }
  incr buffered
}
utl::info FLW 981 "eco_edits: $buffered ports buffered"
