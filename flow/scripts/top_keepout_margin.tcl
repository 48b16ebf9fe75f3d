# Routing margins beside the keep-out's obstructions
#
# In run p10 the detailed router ran an M3 wire up the track next to the
# keep-out's west edge, at the M3 spacing to the obstruction exactly (27 nm
# from the edge to the wire's center), and turned it west onto M2 with a via
# there. The via's M2 enclosure reaches 14 nm east of the track, 13 nm from the
# M2 obstruction against a spacing of 18 nm: one Metal Spacing marker, which
# the route's passes 5 to 46 and the ECO's twelve passes all left.
#
# A wire takes a track beside an edge when the obstruction on its own layer
# allows it, and its vias' enclosures on the layers above and below then come
# as close to their obstructions as the enclosure is longer than the wire's
# half width. So each layer gets a strip of KEEPOUT_TRACK_MARGIN beside the two
# keep-out edges that run along its direction (west and east on the vertical
# M1, M3 and M5; south and north on M2 and M4): a wire beside an edge then
# stands that much further from the obstructions of the neighbouring layers
# than their spacing, which covers any via enclosure up to 72 nm longer than
# the half width. The strips lie outside the keep-out and inside the placement
# halo around it (1.08 um), so no cell pin is under one.
#
# keepout_margins adds the strips once (a strip already there is kept) and
# returns the added boxes as {layer xmin ymin xmax ymax} in database units.

set ::KEEPOUT_TRACK_MARGIN 0.072

proc keepout_obstructions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M1 M2 M3 M4 M5}} {
      continue
    }
    if {[$box getDX] >= 40 * $dbu && [$box getDY] >= 40 * $dbu} {
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc keepout_margins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  set margin [expr {int(round($::KEEPOUT_TRACK_MARGIN * $dbu))}]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
      lappend existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set keepouts [keepout_obstructions $block]
  if {[llength $keepouts] != 5} {
    utl::error FLW 930 "[llength $keepouts] keep-out obstructions of 40 x 40 um on M1 to M5, not 5"
  }
  set added {}
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
      set strips [list [list $name [expr {$x0 - $margin}] $y0 $x0 $y1] [list $name $x1 $y0 [expr {$x1 + $margin}] $y1]]
    } else {
      set strips [list [list $name $x0 [expr {$y0 - $margin}] $x1 $y0] [list $name $x0 $y1 $x1 [expr {$y1 + $margin}]]]
    }
    foreach strip $strips {
      if {$strip in $existing} {
        continue
      }
      odb::dbObstruction_create $block $layer {*}[lrange $strip 1 end]
      lappend added $strip
    }
  }
  return $added
}

# Signal nets with a wire or via shape on a strip's layer that overlaps one of
# the boxes; a supply shape there is an error, since no router moves it.
proc nets_on_boxes {block boxes} {
  set nets {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          foreach box $boxes {
            if {[shape_overlaps $shape $box]} {
              utl::error FLW 931 "Supply shape of [$net getName] on [lindex $box 0] overlaps the keep-out margin"
            }
          }
        }
      }
      continue
    }
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        foreach box $boxes {
          if {[shape_overlaps [$path_shape cget -shape] $box]} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}

proc shape_overlaps {shape box} {
  lassign $box name x0 y0 x1 y1
  if {!([$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0)} {
    return 0
  }
  if {[$shape isVia]} {
    # A via counts on its bottom and top layers, over its whole outline
    # (a wire's shape names a block via by getVia, a supply box by getBlockVia)
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [expr {[catch {$shape getVia} block_via] ? [$shape getBlockVia] : $block_via}]
    }
    return [expr {$name in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
  }
  set layer [$shape getTechLayer]
  expr {$layer ne "NULL" && [$layer getName] eq $name}
}
