# usage: PICTURE_ODB=... PICTURE_PNG=... [PICTURE_LAYER=M6] openroad -no_init -exit picture.tcl
# The GUI's save_image writes nothing in this OpenROAD build, so the picture is drawn here and
# encoded as PNG with Tcl's own zlib.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {max([$die dx], [$die dy]) / 800.0}]
set width [expr {int(ceil([$die dx] / $scale)) + 1}]
set height [expr {int(ceil([$die dy] / $scale)) + 1}]

# canvas, one binary string a row, north at the top
set background [binary format c3 {64 64 64}]
set rows [lrepeat $height [string repeat $background $width]]

proc paint {box color} {
  global rows scale die width height
  set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) / $scale))}]
  set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) / $scale))}]
  set y0 [expr {max(0, int(([$box yMin] - [$die yMin]) / $scale))}]
  set y1 [expr {min($height - 1, int(([$box yMax] - [$die yMin]) / $scale))}]
  set run [string repeat [binary format c3 $color] [expr {$x1 - $x0 + 1}]]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {$height - 1 - $y}]
    lset rows $row [string replace [lindex $rows $row] [expr {3 * $x0}] [expr {3 * $x1 + 2}] $run]
  }
}

# core rows show the L
foreach row [$block getRows] {
  paint [$row getBBox] {24 24 24}
}

# instances: engines, banks, then cells by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set color [expr {$name eq "fse_engine" ? {70 110 170} : {90 160 90}}]
  } elseif {[string match TAPCELL* $name] || [$master isFiller]} {
    continue
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set color {240 200 60}
  } elseif {[string match *BUF* $name] || [string match INV* $name]} {
    set color {160 220 240}
  } else {
    set color {230 140 60}
  }
  if {[$inst isPlaced]} {
    paint [$inst getBBox] $color
  }
}

# supply straps of one layer, on request
if {[info exists ::env(PICTURE_LAYER)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set color [expr {[$net getSigType] eq "POWER" ? {200 60 60} : {60 60 200}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(PICTURE_LAYER)} {
          paint $box $color
        }
      }
    }
  }
}

# signal ports
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pad [odb::Rect]
      $pad init [expr {[$box xMin] - int(1.5 * $scale)}] [expr {[$box yMin] - int(1.5 * $scale)}] \
        [expr {[$box xMax] + int(1.5 * $scale)}] [expr {[$box yMax] + int(1.5 * $scale)}]
      paint $pad {255 80 80}
    }
  }
}

# PNG: signature, header, one zlib stream of filtered rows, end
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
