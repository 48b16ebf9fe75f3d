# Netlists to JSON with the pin directions of every cell and macro
yosys -import

foreach {netlist json top} $::env(ECO1_READ) {
  design -reset
  read_liberty -lib {*}$::env(LIB_FILES)
  read_verilog -sv -lib $::env(ECO1_TILE_RTL)
  read_verilog $netlist
  hierarchy -check -top $top
  write_json $json
}
