# Clock tree and Vt mix of a tile or top database after its clock tree

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "CLOCKS [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}

proc stop {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

# Limits
# Vt mix: at most 28% of a level's own standard cells are SLVT.
set slvt_limit 0.28
# The port budgets count each level from the mean arrival of its registers and allow a
# port register 30 ps off that mean. A gap between the two means moves every tile port
# register by the gap against the top, so it gets the same 30 ps.
set mean_gap_limit 30.0

set root [file dirname [file dirname [file normalize [info script]]]]
set level [setting CLOCKS_LEVEL ""]
set corner [setting CLOCKS_CORNER slow]
set database [setting CLOCKS_ODB ""]
set spef [setting CLOCKS_SPEF ""]
set lib_dir [setting LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
switch $level {
  tile {
    set design cpe_tile
    set sdc [setting CLOCKS_SDC $root/constraints/cpe_tile.sdc]
    set clocks {clk}
  }
  top {
    set design cpe
    set sdc [setting CLOCKS_SDC $root/constraints/cpe_func.sdc]
    set clocks {clk pclk}
    set view [setting CLOCKS_TILE_VIEWS $root/build/cpe_tile]/cpe_tile_$corner.lib
  }
  default {
    stop "CLOCKS_LEVEL is '$level', not tile or top"
  }
}
switch $corner {
  slow { set process SS }
  fast { set process FF }
  default { stop "corner $corner is neither slow nor fast" }
}
if {$database eq ""} {
  stop "CLOCKS_ODB names no database"
}

# Libraries of the corner, in the releases the platform reads
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      SEQ_${vt}_${process}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$name
  }
}
lappend libraries $lib_dir/fakeram_256x64.lib
if {$level eq "top"} {
  lappend libraries $view
}

set inputs [list $database $sdc {*}$libraries]
if {$spef ne ""} {
  lappend inputs $spef
}
set missing 0
foreach path $inputs {
  if {![file readable $path]} {
    puts "CLOCKS FAIL: $path does not exist"
    incr missing
  }
}
if {$missing} {
  exit 1
}

puts "CLOCKS $level $corner: $database"
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  stop "$database holds [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]

# Vt mix and utilization
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
verdict slvt_share [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%d of %d standard cells without fill and decaps, %.1f%% (at most %.0f%%)" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "CLOCKS utilization: %.1f%% of the core outside macros (%.1f um2 of standard cells, taps included, in %.1f um2),\
  %.1f%% of the whole core with %.1f um2 of macros" [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area \
  [expr {$core_area - $macro_area}] [expr {100 * ($cell_area + $macro_area) / $core_area}] $macro_area]

# Constraints as sign-off reads them, with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> spef_design] || $spef_design ne $design} {
    stop "$spef is not a SPEF of $design"
  }
  if {[file mtime $spef] < [file mtime $database]} {
    stop "$spef is older than $database"
  }
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no annotation summary after reading $spef"
  }

  # Dummy clock loads and unused inputs drive no net, so they need no parasitics.
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    }
    if {$net ne "NULL" && [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    stop "[llength $unannotated] drivers of $listed unannotated ones have loads and no parasitics in $spef: [lrange $unannotated 0 9]"
  }
  puts "CLOCKS parasitics: $spef"
} else {
  set ::env(PLATFORM_DIR) [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  source [expr {$level eq "top" ? "$root/flow/scripts/top_wire_rc.tcl" : "$root/flow/cpe_tile/wire_rc.tcl"}]
  estimate_parasitics -placement
  puts "CLOCKS parasitics: ESTIMATES from placement, no SPEF given; every arrival below is an estimate"
}

# Tile insertion delay from its view
if {$level eq "top"} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1ps"} $text] ||
      ![regexp {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $text -> insertion]} {
    stop "$view gives no rising max_clock_tree_path in ps"
  }
  puts [format "CLOCKS tile view: %s, max_clock_tree_path %.1f ps" $view $insertion]
}

# Clock source of a pin, through buffers, inverters and clock gates
# Returns the port and the driving cells from the pin up, nearest first.
proc clock_source {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $chain]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $chain]
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    } else {
      return [list "" $chain]
    }
    set net [[$driver findITerm $input] getNet]
  }
  return [list "" $chain]
}

# Input pins behind a net, through buffers
proc gated_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend loads {*}[gated_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cell_kind {inst} {
  regexp {^([A-Z]+)} [[$inst getMaster] getName] -> kind
  return $kind
}

# Arrival of the rising clock at a pin, or "" where no propagated clock arrives
proc arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
      return ""
    }
  }
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc spread {name values} {
  if {[llength $values] == 0} {
    puts "CLOCKS arrival $name: no pins"
    return ""
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "CLOCKS arrival %s: %d pins, min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
    $name [llength $values] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# Sources of a group of register pins
proc sources {name pins} {
  set ports {}
  set gated 0
  set gates {}
  set leaves {}
  foreach pin $pins {
    lassign [clock_source [sta::sta_to_db_pin $pin]] port chain
    dict incr ports [expr {$port eq "" ? "no port" : $port}]
    set icgs [lmap inst $chain {expr {[cell_kind $inst] eq "ICG" ? [$inst getName] : [continue]}}]
    foreach gate $icgs {
      dict set gates $gate 1
    }
    incr gated [expr {[llength $icgs] > 0}]
    if {[llength $chain]} {
      dict set leaves [[lindex $chain 0] getName] [cell_kind [lindex $chain 0]]
    }
  }
  set kinds {}
  dict for {leaf kind} $leaves {
    dict incr kinds $kind
  }
  puts "CLOCKS sources $name: [join [lmap {port count} $ports {format "%d from %s" $count $port}] ", "],\
    $gated behind [dict size $gates] clock gates, last driven by [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "] cells"
  return $ports
}

proc chain_text {port chain} {
  set names [lmap inst [lreverse $chain] {string map {\\ ""} [$inst getName]}]
  return [join [linsert $names 0 [expr {$port eq "" ? "no port" : "port $port"}]] " > "]
}

# Registers by clock
puts "CLOCKS arrivals: latest rising clock arrival at each pin with the derates of $sdc"
set macros [expr {$level eq "top" ? {cpe_tile fakeram_256x64} : {}}]
set clocked {}
set unclocked {}
set register_means {}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    stop "$sdc defines no clock $clock"
  }
  set pins {}
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set clocked [get_full_name $pin] 1
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend pins $pin
    lappend times $time
  }
  set port_loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set port_times [lmap pin $port_loads {arrival $pin}]
  puts "CLOCKS arrival $clock port: [join [lmap pin $port_loads time $port_times {format "%s %.1f ps" [get_full_name $pin] $time}] ", "]"
  dict set register_means $clock [spread "$clock registers" $times]
  set ports [sources "$clock registers" $pins]
  if {[dict keys $ports] ne $clock} {
    verdict "${clock}_sources" 0 "registers of $clock are reached from [dict keys $ports]"
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
verdict propagated [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] register clock pins without a propagated clock[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 9] {, }]" : ""}]"

# Tiles and SRAMs at the top
if {$level eq "top"} {
  set tile_pins {}
  set sram_pins {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      cpe_tile { lappend tile_pins [$inst findITerm clk] }
      fakeram_256x64 { lappend sram_pins [$inst findITerm clk] }
    }
  }
  if {[llength $tile_pins] != 16 || [llength $sram_pins] != 4} {
    stop "$database has [llength $tile_pins] tiles and [llength $sram_pins] SRAMs, not 16 and 4"
  }

  set pin_times {}
  set tile_times {}
  set off_clock {}
  foreach iterm $tile_pins {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/clk"]
    set time [arrival [get_pins "[[$iterm getInst] getName]/clk"]]
    lassign [clock_source $iterm] port chain
    if {$port ne "clk" || $time eq ""} {
      lappend off_clock $name
      puts "CLOCKS tile pin $name: [expr {$time eq "" ? "no propagated clock" : [format "%.1f ps" $time]}], [chain_text $port $chain]"
      continue
    }
    lappend pin_times $time
    lappend tile_times [expr {$time + $insertion}]
    puts [format "CLOCKS tile pin %s: %.1f ps, %s" $name $time [chain_text $port $chain]]
  }
  spread "clk tile pins" $pin_times
  set tile_mean [spread "clk tile registers (pin and view)" $tile_times]
  verdict tile_clocks [expr {[llength $off_clock] == 0}] \
    "[expr {16 - [llength $off_clock]}] of 16 tile clock pins on clk[expr {[llength $off_clock] ? ", not: [join $off_clock {, }]" : ""}]"

  set register_mean [dict get $register_means clk]
  if {$register_mean eq "" || $tile_mean eq ""} {
    verdict mean_gap 0 "no mean arrival for the top's or the tiles' registers"
  } else {
    set gap [expr {$tile_mean - $register_mean}]
    verdict mean_gap [expr {abs($gap) <= $mean_gap_limit}] \
      [format "tile registers %.1f ps against the top's %.1f ps, %+.1f ps (at most %.0f ps either way)" \
        $tile_mean $register_mean $gap $mean_gap_limit]
    puts [format "CLOCKS tiles off the top's mean: %+.1f to %+.1f ps" \
      [expr {[tcl::mathfunc::min {*}$tile_times] - $register_mean}] [expr {[tcl::mathfunc::max {*}$tile_times] - $register_mean}]]
  }

  # Each SRAM behind the clock gate of its own wrapper, and nothing else behind that gate
  set sram_times {}
  set ungated {}
  foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set name [string map {\\ ""} "[$inst getName]/clk"]
    lassign [clock_source $iterm] port chain
    set time [arrival [get_pins "[$inst getName]/clk"]]
    puts [format "CLOCKS SRAM pin %s: %s ps, %s" $name [expr {$time eq "" ? "no clock" : [format %.1f $time]}] [chain_text $port $chain]]
    if {$time ne ""} {
      lappend sram_times $time
    }
    set gates [lmap cell $chain {expr {[cell_kind $cell] eq "ICG" ? $cell : [continue]}}]
    set own 0
    if {$port eq "clk" && [llength $gates] == 1 && [regexp {^u_store\.g_sram\\?\[\d+\\?\]\.} [$inst getName] wrapper]} {
      set gate [lindex $gates 0]
      set own [expr {[string first $wrapper [$gate getName]] == 0 && [string match *u_gate.u_icg [$gate getName]] &&
        [llength [gated_loads [[$gate findITerm GCLK] getNet]]] == 1}]
    }
    if {!$own || $time eq ""} {
      lappend ungated $name
    }
  }
  spread "clk SRAM pins" $sram_times
  verdict sram_gates [expr {[llength $ungated] == 0}] \
    "[expr {4 - [llength $ungated]}] of 4 SRAM clock pins behind their own clock gate on clk[expr {[llength $ungated] ? ", not: [join $ungated {, }]" : ""}]"
}

if {$failures} {
  puts "CLOCKS FAIL $level $corner: $failures failed"
  exit 1
}
puts "CLOCKS PASS $level $corner"
