read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {[$block getDbUnitsPerMicron] / 4.0}]
set width [expr {int(ceil([$die dx] / $scale)) + 1}]
set height [expr {int(ceil([$die dy] / $scale)) + 1}]
set rows [lrepeat $height [string repeat [binary format c3 {250 250 250}] $width]]

proc paint {x0 y0 x1 y1 color} {
  global rows scale die width height
  set x0 [expr {max(0, int(($x0 - [$die xMin]) / $scale))}]
  set x1 [expr {min($width - 1, int(($x1 - [$die xMin]) / $scale))}]
  set y0 [expr {max(0, int(($y0 - [$die yMin]) / $scale))}]
  set y1 [expr {min($height - 1, int(($y1 - [$die yMin]) / $scale))}]
  set run [string repeat [binary format c3 $color] [expr {$x1 - $x0 + 1}]]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$height - 1 - $y}]
    lset rows $row [string replace [lindex $rows $row] [expr {3 * $x0}] [expr {3 * $x1 + 2}] $run]
  }
}

proc paint_box {box color} {
  paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $color
}

# core rows
foreach row [$block getRows] {
  paint_box [$row getBBox] {225 225 225}
}

# unit colours, by the register names that synthesis keeps
set units {
  u_ports         {200 40 40}
  u_pipeline      {240 150 30}
  u_bank_control  {40 120 200}
  u_operands      {30 170 90}
  u_write_queue   {150 90 200}
  u_lane_file     {120 120 40}
  u_record        {220 60 160}
}

# banks, with the pin edge dark
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    paint_box $box {150 170 190}
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] - 2 * $scale : [$box xMin]}]
    paint $edge [$box yMin] [expr {$edge + 2 * $scale}] [$box yMax] {40 60 90}
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set color {170 170 170}
  foreach {unit unit_color} $units {
    if {[string match "${unit}.*" [$inst getName]]} {
      set color $unit_color
      break
    }
  }
  paint_box $box $color
}

# signal ports, drawn larger than they are
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      paint [expr {[$box xMin] - $scale}] [$box yMin] [expr {[$box xMax] + $scale}] [expr {[$box yMax] + 4 * $scale}] {0 0 0}
    }
  }
}

# PNG: signature, header, one zlib stream of unfiltered rows, end
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach row $rows {
  append raw \x00 $row
}
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
