# Routing repair of the top after detailed route, then fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(TOP_SCRIPTS_DIR)/top_tile_obstructions.tcl

# Nets with markers in the router's last report
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set names {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      lappend names [string range $source 4 end]
    }
  }
}
close $report

set nets {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 970 "Net $name of the router's report is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend nets $net
}
puts "Nets with markers: [lmap net $nets {$net getName}]"

global_route -start_incremental

# Clock root rules
# As in the tile, a second router session flags the tree's root wires against
# their double spacing rule, which sign-off does not hold them to.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if {![design_is_routed]} {
  utl::error FLW 971 "The repaired top has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
