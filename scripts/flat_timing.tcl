# Flat timing of cpe with the tiles' netlists and parasitics

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set top_netlist [setting TOP_NETLIST $root/build/signoff/cpe/layout/final.v]
set tile_netlist [setting TILE_NETLIST $root/build/signoff/cpe_tile/layout/final.v]
set extraction [dict get {slow SS fast FF} $corner]
set top_spef [setting TOP_SPEF $root/build/signoff/cpe/parasitics/$extraction.spef]
set tile_spef [setting TILE_SPEF $root/build/signoff/cpe_tile/parasitics/$extraction.spef]
set sdc [setting FLAT_SDC $root/constraints/cpe_$mode.sdc]
set lib_dir [setting LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]

# Corner libraries
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { fail "corner $corner is neither slow nor fast" }
}
# The kit ships two releases of some FF libraries: we name the ones the flow reads
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      SEQ_${vt}_${process}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib

# Every input must be there
# A run without parasitics reports its slack for debugging, and fails all the same.
set parasitics [expr {[setting FLAT_PARASITICS yes] ne "none"}]
set inputs [list $top_netlist $tile_netlist $sdc {*}$libraries]
if {$parasitics} {
  lappend inputs $top_spef $tile_spef
}
set missing 0
foreach path $inputs {
  if {![file readable $path]} {
    puts "FLAT FAIL: $path does not exist"
    incr missing
  }
}
if {$missing > 0} {
  exit 1
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design cpe

# Parasitics, the tile's once for each instance
set tiles [get_cells -hierarchical -filter "ref_name == cpe_tile" *]
if {[llength $tiles] != 16} {
  fail "cpe has [llength $tiles] tile instances, not 16"
}
if {$parasitics} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# Mode constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]

if {!$parasitics} {
  fail "no parasitics were read, so these figures are not flat timing"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at the $corner corner"
}
puts "FLAT PASS $mode $corner"
