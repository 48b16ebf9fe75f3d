# The tile tree's route guides on a global-routed top (TOP_ODB), as the
# global-route stage checks them; the table goes to REPORT.
read_db $::env(TOP_ODB)
source [file join [file dirname [info script]] .. flow scripts top_tile_clock_routes.tcl]
if {[catch {check_tile_clock_guides [ord::get_db_block] $::env(REPORT)} message]} {
  puts "TILE CLOCK GUIDES FAIL: $message"
  exit 1
}
puts "TILE CLOCK GUIDES PASS"
