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

# Scan enable at the scan flops
# OpenSTA passes no clock edge through the kit's ICG while its SE pin is held at 1,
# so every register behind a clock gate would go untimed. In shift we hold the scan
# flops' SE pins at 1 instead of the port, so the gates pass the clock. The tester
# holds scan_en for the whole shift, so the gates' checks on SE are left out.
set static_endpoints {}
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $scan_flops] == 0} {
    fail "no scan flops in the netlists"
  }
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach flop $scan_flops {
    lappend scan_enables [get_pins [get_full_name $flop]/SE]
  }
  set_case_analysis 1 $scan_enables
  foreach gate $clock_gates {
    set_disable_timing [get_pins [get_full_name $gate]/SE]
    dict set static_endpoints [get_full_name $gate]/SE 1
  }
  puts "FLAT NOTE: shift holds SE of [llength $scan_flops] scan flops at 1, scan_en free, SE checks of [llength $clock_gates] clock gates left out"
}

# Slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]

# Unclocked registers and unconstrained endpoints
# check_setup also lists endpoints that only a delay bound from an unclocked port
# reaches; those are timed, so only an endpoint without any slack counts.
proc setup_pins {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set pins {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ } $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      fail "check_setup $option printed a line this script does not read: $line"
    }
    lappend pins $name
  }
  return $pins
}

set unclocked [setup_pins -no_clock]
foreach name [lrange $unclocked 0 19] {
  puts "FLAT unclocked: $name"
}
set untimed {}
set bounded 0
set static 0
foreach name [setup_pins -unconstrained_endpoints] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    fail "check_setup named $name, which is neither a pin nor a port"
  }
  if {[dict exists $static_endpoints [get_full_name $object]]} {
    incr static
  } elseif {[get_property $object slack_max] eq "INF" && [get_property $object slack_min] eq "INF"} {
    lappend untimed $name
  } else {
    incr bounded
  }
}
foreach name [lrange $untimed 0 19] {
  puts "FLAT unconstrained: $name"
}
puts [format "FLAT %s %s endpoints: %d unclocked register pins, %d unconstrained, %d timed by a delay bound alone, %d clock gate SE pins left out" \
  $mode $corner [llength $unclocked] [llength $untimed] $bounded $static]

if {!$parasitics} {
  fail "no parasitics were read, so these figures are not flat timing"
}
if {[llength $unclocked] > 0 || [llength $untimed] > 0} {
  fail "unclocked registers or unconstrained endpoints in $mode at the $corner corner"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack in $mode at the $corner corner"
}
puts "FLAT PASS $mode $corner"
