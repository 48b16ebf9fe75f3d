# Before global routing of the top: tile obstruction rule, clock layers

source [file join [file dirname [info script]] top_tile_obstructions.tcl]

# Clock layers
# The tree is built and repaired on an estimate with M4 and M5
# (top_wire_rc.tcl), whose resistance is about half of M2's and M3's,
# and in run p5 leaf buffer inputs saw 0.38 ns of slew at TT in sign-off.
# Clock nets are routed on M4 to M7, as estimated, apart from their pin
# access. In run p6 this took the clock wire in segments over 2 um on M2 and
# M3 from 2,375 um (p5) to 1,625 um, since the detailed router still drops
# some of the tree to those layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Flow margins on paths into the tiles
source [file join [file dirname [info script]] top_tile_margins.tcl]

# Port budgets on global routes
# The constraints count the port budgets from the register clock pin nearest
# the mean arrival, which is picked when they are read. Read at the tree stage
# on placement estimates, they picked a register that on run p8's global
# routes read the port paths 12 ps better than a choice on those routes
# (setup +0.05 ps against -12.1 ps), and on run p7's extraction 25 ps better
# than sign-off. Before the global-route stage repairs, the design is
# therefore routed once, the constraints are read again on those routes, and
# the stage's own global route follows. The ECO reads them on its extraction
# and skips this.
if {![info exists ::top_eco_stage]} {
  log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_read.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  source [file join [file dirname [info script]] top_tile_margins.tcl]
  set_propagated_clock [all_clocks]
  utl::info FLW 968 "Constraints read again on the global routes"
}
