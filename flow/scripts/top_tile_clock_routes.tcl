# Route guides of the tile clock tree
# The tree stage builds the tile tree so that the wire from each of its
# buffers to each load is about the Manhattan distance between them
# (top_post_cts.tcl). The global router can still take a branch round a
# detour, as it took run r1's south-west leg to tiles 4 and 5 by the channel
# north of them, and the tiles then see the clock tens of ps late. This file
# measures, on the route guides of each net that a tile tree buffer drives,
# the length of guide from the driver's pin to each load's pin: guides are
# cut into global routing cells, cells next to each other on one layer are
# joined, a cell joins the same cell on the layers above and below, and the
# shortest way through them counts one cell width for each step in the plane.

# The nets of the tile tree: those driven by tile_clock_* buffers
proc tile_clock_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match tile_clock_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        utl::error FLW 934 "Tile tree buffer [$inst getName] drives no net"
      }
      lappend nets $output
    }
  }
  return $nets
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Guide cells within two cells of a point: the router maps a pin to a cell
# next to the one under its centre at times.
proc cells_near {levels x y cell} {
  set keys {}
  set cx [expr {$x / $cell}]
  set cy [expr {$y / $cell}]
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      set key "[expr {$cx + $dx}],[expr {$cy + $dy}]"
      if {[dict exists $levels $key]} {
        lappend keys $key
      }
    }
  }
  return $keys
}

# For each load of the net: {pin guide_um manhattan_um}
proc guide_paths {net} {
  set block [$net getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    utl::error FLW 935 "Net [$net getName] has no route guides"
  }
  # The cell width is the narrow side of the guides, which are one cell wide.
  set cell 0
  foreach guide $guides {
    set box [$guide getBox]
    set narrow [expr {min([$box dx], [$box dy])}]
    if {$cell == 0 || $narrow < $cell} {
      set cell $narrow
    }
  }
  if {$cell <= 0} {
    utl::error FLW 936 "Net [$net getName] has a route guide without area"
  }
  # Cells on each layer, and the plane edges between them
  set nodes {}
  set edges {}
  foreach guide $guides {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    set x0 [expr {[$box xMin] / $cell}]
    set x1 [expr {([$box xMax] - 1) / $cell}]
    set y0 [expr {[$box yMin] / $cell}]
    set y1 [expr {([$box yMax] - 1) / $cell}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        dict set nodes "$x,$y,$level" 1
        if {$x > $x0} {
          dict lappend edges "$x,$y,$level" "[expr {$x - 1}],$y,$level"
          dict lappend edges "[expr {$x - 1}],$y,$level" "$x,$y,$level"
        }
        if {$y > $y0} {
          dict lappend edges "$x,$y,$level" "$x,[expr {$y - 1}],$level"
          dict lappend edges "$x,[expr {$y - 1}],$level" "$x,$y,$level"
        }
      }
    }
  }
  # Levels present at each cell, for the vias
  set levels {}
  foreach node [dict keys $nodes] {
    lassign [split $node ,] x y level
    dict lappend levels "$x,$y" $level
  }
  # Shortest ways from the driver: vias cost nothing, a plane step one cell
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 937 "Net [$net getName] has no driver"
  }
  lassign [iterm_centre $driver] driver_x driver_y
  set distance {}
  set front {}
  foreach key [cells_near $levels $driver_x $driver_y $cell] {
    foreach level [dict get $levels $key] {
      dict set distance "$key,$level" 0
      lappend front "$key,$level"
    }
  }
  if {[llength $front] == 0} {
    utl::error FLW 938 "The guides of net [$net getName] miss its driver [[$driver getInst] getName]"
  }
  set steps 0
  while {[llength $front] > 0} {
    # Close the front over vias, then step once in the plane.
    set closed {}
    while {[llength $front] > 0} {
      set node [lindex $front end]
      set front [lrange $front 0 end-1]
      lappend closed $node
      lassign [split $node ,] x y level
      foreach other [dict get $levels "$x,$y"] {
        if {abs($other - $level) == 1 && ![dict exists $distance "$x,$y,$other"]} {
          dict set distance "$x,$y,$other" $steps
          lappend front "$x,$y,$other"
        }
      }
    }
    incr steps
    foreach node $closed {
      if {![dict exists $edges $node]} {
        continue
      }
      foreach other [dict get $edges $node] {
        if {![dict exists $distance $other]} {
          dict set distance $other $steps
          lappend front $other
        }
      }
    }
  }
  set result {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_centre $iterm] x y
    set best -1
    foreach key [cells_near $levels $x $y $cell] {
      foreach level [dict get $levels $key] {
        if {[dict exists $distance "$key,$level"]} {
          set d [dict get $distance "$key,$level"]
          if {$best < 0 || $d < $best} {
            set best $d
          }
        }
      }
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best < 0} {
      utl::error FLW 939 "The guides of net [$net getName] do not reach $pin from its driver"
    }
    set manhattan [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    lappend result [list $pin [expr {$best * $cell / double($dbu)}] $manhattan]
  }
  return $result
}

# Every load of the tile tree within a quarter and 10 um of its Manhattan
# distance from its driver, on the guides. r1's south-west leg reached tiles
# 4 and 5 by about twice theirs.
proc check_tile_clock_guides {block report_file} {
  set handle [open $report_file w]
  puts $handle [format "%-30s %-30s %10s %10s" net load "guide um" "direct um"]
  set failed 0
  set loads 0
  foreach net [tile_clock_nets $block] {
    foreach entry [guide_paths $net] {
      lassign $entry pin guide manhattan
      incr loads
      set flag ""
      if {$guide > 1.25 * $manhattan + 10} {
        set flag " over"
        incr failed
      }
      puts $handle [format "%-30s %-30s %10.1f %10.1f%s" [$net getName] $pin $guide $manhattan $flag]
    }
  }
  close $handle
  if {$loads == 0} {
    utl::error FLW 940 "The tile tree has no loads on its guides"
  }
  if {$failed > 0} {
    utl::error FLW 941 "$failed of $loads tile tree loads lie on guides over 1.25 times their direct distance and 10 um (see $report_file)"
  }
  utl::info FLW 942 "All $loads tile tree loads lie on guides within 1.25 times their direct distance and 10 um ($report_file)"
}
