# Keep-out for the thermal diode and ring oscillator monitor
source [file join [file dirname [info script]] top_outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster cpe_tile]
set plan [top_plan [expr {[$tile_master getWidth] / double($dbu)}] \
  [expr {[$tile_master getHeight] / double($dbu)}]]

# Round the box out to whole sites and rows
set core [$block getCoreArea]
set site_width [expr {0.054 * $dbu}]
set row_height [expr {0.27 * $dbu}]
lassign [dict get $plan keepout] x0 y0 x1 y1
set left [expr {[$core xMin] + int(floor(($x0 * $dbu - [$core xMin]) / $site_width)) * int($site_width)}]
set right [expr {[$core xMin] + int(ceil(($x1 * $dbu - [$core xMin]) / $site_width)) * int($site_width)}]
set bottom [expr {[$core yMin] + int(floor(($y0 * $dbu - [$core yMin]) / $row_height)) * int($row_height)}]
set top [expr {[$core yMin] + int(ceil(($y1 * $dbu - [$core yMin]) / $row_height)) * int($row_height)}]

# No routing on M1 to M5
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
}

# Track margins beside the obstructions (see top_keepout_margin.tcl)
source [file join [file dirname [info script]] top_keepout_margin.tcl]
keepout_margins $block

# No cells, within a halo of 1.08 um (20 sites, 4 rows) around the box
# In run p5 a cell pin at the box's edge left the router one M2 wire against
# the obstruction, closer than the spacing rule. With the halo, every pin
# stands 1 um clear of the obstruction, room for a wire and its spacing.
set halo_x [expr {20 * int($site_width)}]
set halo_y [expr {4 * int($row_height)}]
set left [expr {$left - $halo_x}]
set right [expr {$right + $halo_x}]
set bottom [expr {$bottom - $halo_y}]
set top [expr {$top + $halo_y}]
odb::dbBlockage_create $block $left $bottom $right $top

# Rows are split around the box, so that taps and followpins stay out of it.
# The rows just above and below it are split as well, because the followpins
# on the box's edges are cut with it and would leave cells there unsupplied.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $top || [$box yMax] < $bottom || [$box xMax] <= $left || [$box xMin] >= $right} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set west_sites [expr {($left - [$box xMin]) / $spacing}]
  set east_sites [expr {([$box xMax] - $right) / $spacing}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right [$box yMin] $orient HORIZONTAL $east_sites $spacing
  }
}
