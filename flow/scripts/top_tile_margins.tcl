# Flow margins at the tiles' clock pins (implementation constraint, not sign-off)
#
# The tiles' timing views come from write_timing_model, which carries no OCV, so
# the top's own timing of a path into a tile reads better than flat timing of
# both netlists. On run p6, flat timing found hold -11.6 ps at FF on dispatch
# registers into the beat registers of tiles 1 and 5, where the top's sign-off
# read at least +7.7 ps, and setup -9.0 ps at SS into tile 15's beat register,
# which the top's sign-off passed. The flow therefore times every path that a
# tile captures with 20 ps more clock uncertainty at both checks than the
# sign-off constraints give, so that its repairs leave that much to flat
# timing. The sign-off and hand-off constraints do not carry this margin.
set tile_clock_pins {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "cpe_tile"} {
    lappend tile_clock_pins [get_pins [get_full_name $cell]/clk]
  }
}
if {[llength $tile_clock_pins] != 16} {
  utl::error FLW 990 "Expected 16 tile clock pins, found [llength $tile_clock_pins]"
}
set_clock_uncertainty -setup 50 $tile_clock_pins
set_clock_uncertainty -hold 28 $tile_clock_pins
utl::info FLW 991 "Paths into the 16 tiles carry 20 ps of flow margin at setup and hold"

# The same hold margin on the collector's capture registers, which the tiles'
# outputs feed. On run p9b, flat timing found hold -1.7 ps at FF from tile 15's
# output register into captured[44], where the top's sign-off read +0.057 ps
# at worst; the margin above covered only the paths that tiles capture.
set capture_clock_pins {}
foreach cell [get_cells u_collector.g_capture*] {
  if {[string match {*.captured\[*} [get_full_name $cell]] && [string match SDF* [get_property $cell ref_name]]} {
    lappend capture_clock_pins [get_pins [get_full_name $cell]/CLK]
  }
}
if {[llength $capture_clock_pins] == 0} {
  utl::error FLW 997 "No capture registers of the collector found"
}
set_clock_uncertainty -hold 28 $capture_clock_pins
utl::info FLW 998 "Paths into the collector's [llength $capture_clock_pins] capture registers carry 20 ps of flow margin at hold"
