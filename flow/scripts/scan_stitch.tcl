# scan chains by location, one per scan_in port

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || ![llength $flops]} {
  utl::error FLW 940 "scan_stitch: $chain_count scan_in ports and [llength $flops] scan flops"
}

# Scan ports have no loads when buffer_ports runs, so each gets its buffer here, at the port.
proc port_buffer {block name port} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The flops are cut into one stripe per chain by x. Each stripe is walked in an even number of
# columns, up the first and down the next, so that a chain starts and ends at the south edge.
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set wire_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set x_min [lindex $stripe 0 1]
  set x_max [lindex $stripe end 1]
  set y_values [lsort -real [lmap flop $stripe {lindex $flop 2}]]
  set area [expr {max($x_max - $x_min, 1.0) * max([lindex $y_values end] - [lindex $y_values 0], 1.0)}]
  set column_width [expr {sqrt(3.0 * $area / [llength $stripe])}]
  set columns [expr {max(2, 2 * int(round(($x_max - $x_min) / $column_width / 2.0)))}]
  set width [expr {max($x_max - $x_min, 1e-3) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach flop $stripe {
      set index [expr {min($columns - 1, int(([lindex $flop 1] - $x_min) / $width))}]
      if {$index == $column} {
        lappend members $flop
      }
    }
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 2 $members]
  }

  # scan_in, the flops in order, scan_out
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $block "scan_in_${chain}_buffer" $in_port]
  [$buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $previous
  set position {}
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
    if {[llength $position]} {
      set wire_total [expr {$wire_total + abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
    }
    set position [list $x $y]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  set buffer [port_buffer $block "scan_out_${chain}_buffer" $out_port]
  [$buffer findITerm A] connect $previous
  $out_port disconnect
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  $out_port connect $port_net
  [$buffer findITerm Y] connect $port_net

  # the tie cell that held scan_out low now drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  utl::info FLW 941 "scan_stitch: chain $chain has [llength $order] flops in $columns columns"
}
global_connect
utl::info FLW 942 "scan_stitch: $total flops in $chain_count chains, [format %.0f $wire_total] um between flops"
