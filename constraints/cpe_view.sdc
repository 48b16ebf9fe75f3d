# Cluster position engine top, constraints for its timing views (ps)

# The views carry no driving cell, because write_timing_model would count the one on
# clk into every arc of the view. The command sets port delays, loads and derates
# aside, and path delay bounds do not enter its arcs, so those are left to the chip.

# Clocks
create_clock -name clk -period 959.6 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test controls
# scan_en and test_mode stay free, as in the flow's functional constraints, so that
# the views also carry the scan ports' arcs. They are static in each mode and get no
# hold arcs.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers, so
# they get no hold arcs.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports presetn]
