# Clock tree figures of the engine at one corner, from a CTS or global-route database.
# usage: TREE_ODB=... TREE_STAGE=cts|grt [TREE_CORNER=slow|fast] [TREE_GUIDES=...] openroad -no_init -exit flow/fse_engine/measure_tree.tcl

foreach name {TREE_ODB TREE_STAGE} {
  if {![info exists ::env($name)]} {
    error "measure_tree: $name is not set"
  }
}
set stage $::env(TREE_STAGE)
if {$stage ni {cts grt}} {
  error "measure_tree: TREE_STAGE must be cts or grt, not $stage"
}
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "measure_tree: TREE_CORNER must be slow or fast, not $corner"
}
set project [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "measure_tree: expected one $group $vt $corner_tag library, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TREE_ODB)

# constraints, with port delays from the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/fse_engine.sdc
set_propagated_clock [all_clocks]

# parasitics
source $platform/setRC.tcl
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  if {![grt::have_routes]} {
    if {![info exists ::env(TREE_GUIDES)] || ![file exists $::env(TREE_GUIDES)]} {
      error "measure_tree: the database holds no global routes and no guide file was given"
    }
    read_guides $::env(TREE_GUIDES)
  }
  if {![grt::have_routes]} {
    error "measure_tree: no global routes after reading the guides"
  }
  estimate_parasitics -global_routing
}

# clock network from the port
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "measure_tree: no net on the clk port"
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set sinks {}
set gates {}
set buffers 0
set dummies 0
set buffer_masters [dict create]
set unknown {}
set pending [list [list [$port getNet] 0 free]]
while {[llength $pending]} {
  lassign [lindex $pending end] net depth kind
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      lappend sinks [list bank $iterm]
    } elseif {[string match ICG* $name]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        lappend unknown [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      lappend gates [list $inst $depth]
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend pending [list $output $depth gated]
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] < 2} {
        incr dummies
        continue
      }
      incr buffers
      dict incr buffer_masters $name
      lappend pending [list $output [expr {$depth + 1}] $kind]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list $kind $iterm]
    } else {
      lappend unknown [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unknown]} {
  error "measure_tree: [llength $unknown] clock pins of unknown kind, first [lindex $unknown 0]"
}
if {![llength $sinks]} {
  error "measure_tree: no sinks found on the clock network"
}

# arrivals after the clk port, late and early, derates included
set port_pin [sta::get_port_pin [get_ports clk]]
set port_late [get_property $port_pin arrival_max_rise]
set port_early [get_property $port_pin arrival_min_rise]
foreach value [list $port_late $port_early] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "measure_tree: no clock arrival at the clk port"
  }
}

set figures [dict create]
foreach kind {all free gated bank} {
  dict set figures $kind [dict create count 0 late_max -1e9 late_min 1e9 early_min 1e9 \
    late_name "" early_name "" late_min_name ""]
}
set rows {}
foreach sink $sinks {
  lassign $sink kind iterm
  set pin [pin_of $iterm]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "measure_tree: no clock arrival at [get_full_name $pin]"
    }
  }
  set late [expr {$late - $port_late}]
  set early [expr {$early - $port_early}]
  set name [get_full_name $pin]
  lappend rows [list $kind $name $late $early]
  foreach group [list all $kind] {
    set entry [dict get $figures $group]
    dict incr entry count
    if {$late > [dict get $entry late_max]} {
      dict set entry late_max $late
      dict set entry late_name $name
    }
    if {$late < [dict get $entry late_min]} {
      dict set entry late_min $late
      dict set entry late_min_name $name
    }
    if {$early < [dict get $entry early_min]} {
      dict set entry early_min $early
      dict set entry early_name $name
    }
    dict set figures $group $entry
  }
}

# report
puts ""
puts [format "tree %s, stage %s, corner %s, parasitics %s" $::env(TREE_ODB) $stage $corner \
  [expr {$stage eq "cts" ? "placement" : "global routing"}]]
puts [format "clk port arrival late %.1f ps, early %.1f ps (subtracted below)" $port_late $port_early]
puts [format "%-6s %6s %10s %10s %10s %12s %12s" kind sinks late_min late_max early_min late_spread full_spread]
foreach kind {all free gated bank} {
  set entry [dict get $figures $kind]
  if {![dict get $entry count]} {
    puts [format "%-6s %6d" $kind 0]
    continue
  }
  puts [format "%-6s %6d %10.1f %10.1f %10.1f %12.1f %12.1f" $kind [dict get $entry count] \
    [dict get $entry late_min] [dict get $entry late_max] [dict get $entry early_min] \
    [expr {[dict get $entry late_max] - [dict get $entry late_min]}] \
    [expr {[dict get $entry late_max] - [dict get $entry early_min]}]]
}
set entry [dict get $figures all]
puts "latest sink (late):   [dict get $entry late_name]"
puts "earliest sink (late): [dict get $entry late_min_name]"
puts "earliest sink (early): [dict get $entry early_name]"
if {![dict get $figures bank count]} {
  error "measure_tree: no bank clock pin on the clock network"
}

# the five latest and earliest sinks by late arrival
set ordered [lsort -real -index 2 $rows]
puts "five earliest (late arrival):"
foreach row [lrange $ordered 0 4] {
  puts [format "  %-6s %8.1f %8.1f  %s" [lindex $row 0] [lindex $row 2] [lindex $row 3] [lindex $row 1]]
}
puts "five latest (late arrival):"
foreach row [lrange $ordered end-4 end] {
  puts [format "  %-6s %8.1f %8.1f  %s" [lindex $row 0] [lindex $row 2] [lindex $row 3] [lindex $row 1]]
}

puts "clock buffers: $buffers ([join [lmap {master count} $buffer_masters {format %s=%d $master $count}] {, }]), dummy loads: $dummies"
if {![llength $gates]} {
  error "measure_tree: no clock gate on the clock network"
}
set depths [dict create]
foreach gate $gates {
  dict incr depths [lindex $gate 1]
}
set histogram [lmap depth [lsort -integer [dict keys $depths]] {format "%d:%d" $depth [dict get $depths $depth]}]
puts "clock gates: [llength $gates], buffers from port to gate CLK (depth:count) [join $histogram { }]"

# clock gate arrivals
set gate_late {}
foreach gate $gates {
  set pin [get_pins [[lindex $gate 0] getName]/CLK]
  lappend gate_late [expr {[get_property $pin arrival_max_rise] - $port_late}]
}
puts [format "clock gate CLK late arrival %.1f to %.1f ps" [tcl::mathfunc::min {*}$gate_late] \
  [tcl::mathfunc::max {*}$gate_late]]

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup slack %.1f ps, worst hold slack %.1f ps (%s)" $setup $hold $corner]

if {[info exists ::env(TREE_SINKS)]} {
  set file [open $::env(TREE_SINKS) w]
  puts $file "kind,pin,late_ps,early_ps"
  foreach row $rows {
    puts $file [join $row ,]
  }
  close $file
}
