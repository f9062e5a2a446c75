# Obstruction edges on the global router's grid. The global router counts the free tracks of a GCell
# and routes through a GCell that an obstruction covers all but a sliver of. The detailed router
# cannot put a wire end or a via into such a sliver, and release run 03's top route ended with four
# shorts there: at u_engine_1's east edge (x 190.32 um, GCell 189.81 to 190.38 um, 0.06 um free) and
# at the west edge of the M6 blockage over u_engine_2 (x 201.24 um, GCell 201.21 to 201.78 um,
# 0.03 um free). Every east or west edge of a design obstruction or a block's outline that leaves
# less than half a GCell free is carried to the GCell's boundary by a routing blockage on the same
# layers. North and south edges are left as they are: the shorts were all at east and west edges,
# and the engines' pins sit on their north or south edges, which must be reached across. A block
# edge with pins on it stays as it is in any case.
#
# The GCell is 15 pitches of the average M2 track step, as the global router computes it; the
# POST_GLOBAL_ROUTE hook checks that the router used that grid.

set block [ord::get_db_block]
set tech [ord::get_db_tech]

source [file join [file dirname [info script]] grt_gcell.tcl]
set gcell [grt_gcell_size]
set die [$block getDieArea]

# The power grid script holds M6 over each engine and its 1.08 um halo with a routing blockage, which
# stops the channels' M6 straps at the halo. For routing, that blockage is cut back to the engine's
# outline. With the halo blocked, the global router still put changes between M5 and M7 into the
# halo ring, where the via needs an M6 landing that the blockage forbids, and the ECO's detailed
# route stayed at 2 shorts there (fse_top 16). With the blockage cut back, the ring is open on every
# layer, and the global route had no overflow (fse_top 16's study).
set cut_back 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "fse_engine"} {
    continue
  }
  set outline [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    if {[$outline xMin] >= [$box xMin] && [$outline xMax] <= [$box xMax] \
          && [$outline yMin] >= [$box yMin] && [$outline yMax] <= [$box yMax]} {
      set layer [$box getTechLayer]
      odb::dbObstruction_destroy $obstruction
      odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
      utl::info FLW 1017 "grt_prepare: [$inst getName] M6 blockage cut back to its outline"
      incr cut_back
      break
    }
  }
}
if {$cut_back != 4} {
  utl::error FLW 1018 "grt_prepare: $cut_back engine M6 blockages cut back, 4 expected"
}

# routing layers between the flow's lowest and highest
set routing {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set inside 1
  }
  if {$inside} {
    lappend routing [$layer getName]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}

# The sliver between an edge at coordinate v and the GCell boundary beyond it, going outward by
# sign (+1 or -1) in a die span lo..hi; "" when the GCell keeps at least half of it free.
proc sliver {v sign lo hi gcell} {
  set cell [expr {int(floor(double($v - $lo) / $gcell))}]
  set start [expr {$lo + $cell * $gcell}]
  # the last GCell takes the rest of the die
  set cells [expr {int(($hi - $lo) / $gcell)}]
  set end [expr {$cell >= $cells - 1 ? $hi : $start + $gcell}]
  if {$v == $start || $v <= $lo || $v >= $hi} {
    return ""
  }
  set free [expr {$sign > 0 ? $end - $v : $v - $start}]
  if {2 * $free >= $end - $start} {
    return ""
  }
  # one unit short of the boundary, so that the blockage stays inside the GCell that it closes
  return [expr {$sign > 0 ? $end - 1 : $start + 1}]
}

# rectangles to carry to the grid: {layers xlo ylo xhi yhi edges}, edges being the sides to look at
set shapes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[lsearch -exact $routing $layer] < 0} {
    continue
  }
  lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] {w e} "blockage"]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set name [[$obstruction getTechLayer] getName]
    if {[lsearch -exact $routing $name] >= 0 && [lsearch -exact $layers $name] < 0} {
      lappend layers $name
    }
  }
  if {$layers eq {}} {
    continue
  }
  set outline [$inst getBBox]
  # sides with signal pins within one GCell of the edge
  set pinned {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$outline xMin] < $gcell} { lappend pinned w }
    if {[$outline xMax] - [$pin xMax] < $gcell} { lappend pinned e }
    if {[$pin yMin] - [$outline yMin] < $gcell} { lappend pinned s }
    if {[$outline yMax] - [$pin yMax] < $gcell} { lappend pinned n }
  }
  set edges {}
  foreach side {w e} {
    if {[lsearch -exact $pinned $side] < 0} {
      lappend edges $side
    }
  }
  foreach layer $layers {
    lappend shapes [list $layer [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $edges [$inst getName]]
  }
}

set added 0
foreach shape $shapes {
  lassign $shape layer xlo ylo xhi yhi edges owner
  set tech_layer [$tech findLayer $layer]
  foreach side $edges {
    switch $side {
      w { set to [sliver $xlo -1 [$die xMin] [$die xMax] $gcell]; set rect [list $to $ylo $xlo $yhi] }
      e { set to [sliver $xhi 1 [$die xMin] [$die xMax] $gcell]; set rect [list $xhi $ylo $to $yhi] }
      s { set to [sliver $ylo -1 [$die yMin] [$die yMax] $gcell]; set rect [list $xlo $to $xhi $ylo] }
      n { set to [sliver $yhi 1 [$die yMin] [$die yMax] $gcell]; set rect [list $xlo $yhi $xhi $to] }
    }
    if {$to eq ""} {
      continue
    }
    odb::dbObstruction_create $block $tech_layer {*}$rect
    incr added
    utl::info FLW 1012 "grt_prepare: $owner $layer $side edge carried to the GCell boundary, sliver $rect"
  }
}
utl::info FLW 1013 "grt_prepare: GCell $gcell, $added sliver blockages"
