# Bad case for the tile tree's guide check: the guides of the first tile tree
# net that drives tile clock pins are replaced by a detour, which leaves the
# driver east on M6 for 60 um, turns on M7 to each load's row and comes back
# west on M6, with a via stack at the driver and at each load.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set target NULL
foreach inst [$block getInsts] {
  if {![string match tile_clock_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "cpe_tile"} {
      set target $net
    }
  }
  if {$target ne "NULL"} {
    break
  }
}
if {$target eq "NULL"} {
  puts "BAD CASE FAIL: no tile tree net drives a tile clock pin"
  exit 1
}
set guides [$target getGuides]
if {[llength $guides] == 0} {
  puts "BAD CASE FAIL: [$target getName] has no guides"
  exit 1
}
set cell 0
foreach guide $guides {
  set box [$guide getBox]
  set narrow [expr {min([$box dx], [$box dy])}]
  if {$cell == 0 || $narrow < $cell} {
    set cell $narrow
  }
}
$target clearGuides
proc cell_of {iterm} {
  global cell
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $cell}] [expr {([$box yMin] + [$box yMax]) / 2 / $cell}]]
}
proc add_guide {layer x0 y0 x1 y1} {
  global target cell tech
  set rect [odb::new_Rect [expr {min($x0, $x1) * $cell}] [expr {min($y0, $y1) * $cell}] \
    [expr {(max($x0, $x1) + 1) * $cell}] [expr {(max($y0, $y1) + 1) * $cell}]]
  set tech_layer [$tech findLayer $layer]
  odb::dbGuide_create $target $tech_layer $tech_layer $rect 0
}
proc add_stack {x y} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    add_guide $layer $x $y $x $y
  }
}
lassign [cell_of [$target getFirstOutput]] dx dy
set turn [expr {$dx + 60 * $dbu / $cell}]
add_stack $dx $dy
add_guide M6 $dx $dy $turn $dy
set loads 0
foreach iterm [$target getITerms] {
  if {$iterm eq [$target getFirstOutput] || ![$iterm isInputSignal]} {
    continue
  }
  lassign [cell_of $iterm] lx ly
  add_guide M7 $turn $dy $turn $ly
  add_guide M6 $lx $ly $turn $ly
  add_stack $lx $ly
  incr loads
}
puts "BAD CASE: [$target getName] takes a 60 um detour to its $loads loads"
write_db $::env(BAD_ODB)
