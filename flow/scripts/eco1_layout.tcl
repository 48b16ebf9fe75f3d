# Release 1.1 ECO on the released top layout: the BYPASSED counter
#
# Starts from a copy of the released 6_final.odb (eco1_start.odb) and the
# netlist patch of make eco1-netlist, and writes 5_route.odb for the final
# stage. Released cells keep their places; only new and touched nets are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
package require json

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stem 5_eco1
set step_times {}
set step_start [clock seconds]

proc step_done {name} {
  global step_times step_start
  lappend step_times $name [expr {[clock seconds] - $step_start}]
  set step_start [clock seconds]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {point} {
  global dbu
  return [format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Parasitics of the released wires
# Nets that the ECO makes or changes are estimated from placement; the others
# keep the released extraction, read for each corner. A released net whose
# pins the ECO changes would take its released wires from the SPEF, which
# names pins it no longer has: those nets are left out of the copy that is
# read (flow/scripts/spef_without_nets.py), so that they keep their estimates.
proc read_parasitics {{changed {}}} {
  estimate_parasitics -placement
  set spef $::env(ECO1_SPEF)
  if {[llength $changed] > 0} {
    set names $::env(OBJECTS_DIR)/eco1_changed_nets.txt
    set handle [open $names w]
    puts $handle [join $changed "\n"]
    close $handle
    set spef $::env(OBJECTS_DIR)/eco1_kept.spef
    exec $::env(PYTHON_EXE) $::env(TOP_SCRIPTS_DIR)/spef_without_nets.py $::env(ECO1_SPEF) $names $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics

# Released state
set masters {}
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Hold slack at FF and setup slack at SS of every endpoint near its limit,
# before the change
proc endpoint_slacks {{delay min} {scene fast}} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 20] {
    set pin [get_property $path endpoint]
    dict set slacks [get_full_name $pin] [list [get_property $path slack] $pin]
  }
  return $slacks
}
set hold_before [endpoint_slacks]
set setup_before [endpoint_slacks max slow]
step_done released_timing

# Fill out, so that new cells find free sites
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [$inst getName]
  }
}
remove_fillers
set pins_before [net_pins $block]

# Released nets whose pins differ from the released layout's
proc changed_nets {} {
  global block pins_before
  set now [net_pins $block]
  set changed {}
  dict for {name terms} $pins_before {
    if {![dict exists $now $name] || [dict get $now $name] ne $terms} {
      lappend changed $name
    }
  }
  return $changed
}

# Routing layers and the tiles' obstruction rule as the released ECO has them;
# the variable keeps the global route of the stage before routing out.
set ::top_eco_stage 1
source $::env(TOP_SCRIPTS_DIR)/top_pre_grt.tcl
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Netlist patch
set handle [open $::env(ECO1_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# The database keeps bus brackets in instance names escaped (u_x.q\[3\]) or not,
# as the netlist reader gave them; the patch names them plain.
proc db_name {block name} {
  if {[$block findInst $name] ne "NULL"} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_iterm {block reference} {
  set split [string last / $reference]
  set inst_name [db_name $block [string range $reference 0 [expr {$split - 1}]]]
  set term_name [string range $reference [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "The patch names $inst_name, which the released layout lacks"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 1002 "The patch names pin $term_name of $inst_name, which its master lacks"
  }
  return $iterm
}

# Every reference to a released pin is resolved before anything is rewired
set existing {}
set new_nets {}
proc resolve {reference} {
  global block existing new_nets
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    if {![dict exists $new_nets $name]} {
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 1003 "The patch's net $name exists in the released layout"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  if {[dict exists $reference pin]} {
    set pin [dict get $reference pin]
    if {![dict exists $existing $pin]} {
      set net [[find_iterm $block $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1004 "Pin $pin is on no net in the released layout"
      }
      dict set existing $pin $net
    }
    return [dict get $existing $pin]
  }
  if {[dict exists $reference port]} {
    set bterm [$block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 1005 "Port [dict get $reference port] is on no net"
    }
    return [$bterm getNet]
  }
  utl::error FLW 1006 "Unknown net reference in the patch: $reference"
}
foreach cell [dict get $patch cells] {
  dict for {pin reference} [dict get $cell pins] {
    if {![dict exists $reference clock]} {
      resolve $reference
    }
  }
}
foreach rewire [dict get $patch rewires] {
  find_iterm $block [dict get $rewire pin]
  resolve [dict get $rewire net]
}

# New cells take the released layout's convention for brackets in names
set escaped_brackets 0
foreach inst [$block getInsts] {
  if {[string first "\\\[" [$inst getName]] >= 0} {
    set escaped_brackets 1
    break
  }
}

# New cells
# Registers take the scan flop of the same drive, as the released flow's swap
# (scan_swap.tcl) gives every top flop; SE and SI are joined below.
set new_cells {}
set new_registers {}
set clock_pins {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  if {$escaped_brackets} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set master_name [dict get $cell master]
  set register [dict get $cell register]
  if {$register} {
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
      utl::error FLW 1007 "Register $name is a $master_name, which has no scan equivalent"
    }
    set master_name SDF${edge}x${drive}_ASAP7_75t_$flavor
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1008 "No master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1009 "The patch's cell $name exists in the released layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  set listed [dict keys [dict get $cell pins]]
  foreach mterm [$master getMTerms] {
    set term [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$register && $term in {SE SI}} {
      continue
    }
    if {$term ni $listed} {
      utl::error FLW 1010 "The patch leaves pin $term of $name unconnected"
    }
  }
  dict for {term reference} [dict get $cell pins] {
    if {[dict exists $reference clock]} {
      dict set clock_pins $name [dict get $reference clock]
      continue
    }
    [$inst findITerm $term] connect [resolve $reference]
  }
  if {$register} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_registers $inst
  }
  lappend new_cells $inst
}
foreach rewire [dict get $patch rewires] {
  set iterm [find_iterm $block [dict get $rewire pin]]
  $iterm disconnect
  $iterm connect [resolve [dict get $rewire net]]
}
set removed_cells {}
foreach entry [dict get $patch removed] {
  set inst [$block findInst [dict get $entry name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1011 "The patch removes [dict get $entry name], which the released layout lacks"
  }
  lappend removed_cells [list [dict get $entry name] [dict get $entry reason]]
  odb::dbInst_destroy $inst
}
utl::info FLW 1012 "[llength $new_cells] cells from the patch, [llength $new_registers] of them registers,\
  [dict size $new_nets] new nets, [llength [dict get $patch rewires]] pins rewired, [llength $removed_cells] cells removed"
if {[dict size $clock_pins] != [llength $new_registers]} {
  utl::error FLW 1013 "[dict size $clock_pins] clock references for [llength $new_registers] new registers"
}

# The nets of a released buffer tree: the net and those that non-inverting
# buffers on it drive, down the tree. New cells are not followed, so that the
# patch's own buffers never count as part of a released tree.
proc buffer_tree {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          || ([info exists ::new_names] && [dict exists $::new_names [$inst getName]])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Placement targets
# A new register goes to the centre of the released cells that feed its cone
# (the event register beside the collector's word register), or where its
# loads are if its cone has none (the counter, beside the read select at the
# bridge). A new cell that drives a rewired released pin (the read select in
# front of each response register) goes beside that pin's cell, so that the
# released path through it gains the select gate and a short wire, not a
# detour towards the counter. Other new cells sit at the centre of their
# neighbours, found by a few rounds of averaging. Nets with more than 16 pins
# or ahead of a buffer tree (clock, reset, scan enable) do not pull.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 16
        || [llength [buffer_tree $net]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [$other getInst]
      }
    }
  }
  return $points
}

proc cone_leaves {register} {
  global new_names new_registers
  set leaves {}
  set seen {}
  set queue [list [[$register findITerm D] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net in $seen || [$net getITermCount] > 16 || [llength [buffer_tree $net]] > 4} {
      continue
    }
    lappend seen $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $new_names [$inst getName]]} {
      lappend leaves $inst
    } elseif {$inst ni $new_registers} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

set die [$block getDieArea]
set targets {}
set anchored {}
foreach inst $new_cells {
  dict set targets [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
foreach inst $new_registers {
  set leaves [cone_leaves $inst]
  if {[llength $leaves] > 0} {
    set points [lmap leaf $leaves {centre $leaf}]
    dict set targets [$inst getName] [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    lappend anchored $inst
  }
}
foreach rewire [dict get $patch rewires] {
  set iterm [find_iterm $block [dict get $rewire pin]]
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "NULL" && [dict exists $new_names [[$driver getInst] getName]]
      && [$driver getInst] ni $anchored} {
    dict set targets [[$driver getInst] getName] [centre [$iterm getInst]]
    lappend anchored [$driver getInst]
  }
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    if {$inst in $anchored} {
      continue
    }
    set sx 0
    set sy 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $new_names [$other getName]]} {
        lassign [dict get $targets [$other getName]] x y
      } else {
        lassign [centre $other] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count > 0} {
      dict set targets [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
foreach inst $anchored {
  if {$inst in $new_registers} {
    utl::info FLW 1014 "[$inst getName] goes beside its cone's released cells at [microns [dict get $targets [$inst getName]]]"
  } else {
    utl::info FLW 1038 "[$inst getName] goes beside the released register it drives, at [microns [dict get $targets [$inst getName]]]"
  }
}

# Released nets from the nearest net of their buffer trees
# A new pin on a released net that drives buffers (reset, scan enable, and
# register outputs that the flow buffered) takes, from the nets that those
# non-inverting buffers drive, the one whose driver lies nearest the new cell.
set moved_pins 0
foreach inst $new_cells {
  set here [dict get $targets [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [dict exists $new_nets [$net getName]]} {
      continue
    }
    set tree [buffer_tree $net]
    if {[llength $tree] == 1} {
      continue
    }
    set best $net
    set best_distance inf
    foreach candidate $tree {
      set driver [driver_of $candidate]
      if {$driver eq "NULL"} {
        continue
      }
      set gap [distance [centre [$driver getInst]] $here]
      if {$gap < $best_distance} {
        set best $candidate
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_pins
    }
  }
}
utl::info FLW 1015 "$moved_pins pins of new cells take the nearest net of their released buffer trees"
# No new cell may read a net that it drives (the patch's own buffers are not
# part of a released buffer tree)
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver ne "NULL" && [$driver getInst] eq $inst} {
        utl::error FLW 1043 "[$inst getName] reads its own output through net [$net getName]"
      }
    }
  }
}
step_done patch

# Clock
# The new registers run on the free clock. They get leaf buffers of their own
# on the nearest branches of the register tree that no clock gate lies on, so
# that no released leaf takes their load.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $path]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list "" $path]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path "[$inst getName] ($master)"
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $path]
    }
  }
  return [list "" $path]
}

set clock_net [[$block findBTerm clk] getNet]
set register_head ""
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && $name ne "tile_clock_root" && ![string match tile_balance* $name]} {
    set register_head [$iterm getInst]
  }
}
if {$register_head eq ""} {
  utl::error FLW 1016 "No register tree on the clock port"
}

proc mean_arrival {pins {property arrival_max_rise}} {
  set total 0.0
  foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Branches: nets of the register tree, reached through buffers alone, that
# drive leaf buffers (buffers whose net reaches flops)
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set branches {}
set queue [list [[$register_head findITerm Y] getNet]]
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || $net in $seen} {
    continue
  }
  lappend seen $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    if {[llength [leaf_sinks $output]] > 0} {
      dict lappend branches [$net getName] $inst
    }
    lappend queue $output
  }
}
if {[dict size $branches] == 0} {
  utl::error FLW 1017 "The register tree has no ungated branch with leaf buffers"
}

# Groups of new registers within 30 um of each other each get a leaf of their
# own (the counter beside the registers, the event register beside the
# collector's word register), fed from the branch whose leaf lies nearest.
proc mean_point {points} {
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
set groups {}
foreach inst $new_registers {
  set here [dict get $targets [$inst getName]]
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set first [lindex $groups $index 0]
    if {[distance [dict get $targets [$first getName]] $here] <= 30 * $dbu} {
      lset groups $index [concat [lindex $groups $index] [list $inst]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $inst]
  }
}

set clock_groups {}
set group_index 0
foreach members $groups {
  set group_centre [mean_point [lmap inst $members {dict get $targets [$inst getName]}]]
  set best_distance inf
  dict for {branch leaves} $branches {
    foreach candidate $leaves {
      set gap [distance [centre $candidate] $group_centre]
      if {$gap < $best_distance} {
        set best_distance $gap
        set branch_name $branch
        set nearest_leaf $candidate
      }
    }
  }
  set branch_net [$block findNet $branch_name]
  set siblings [dict get $branches $branch_name]
  set sibling_sinks {}
  foreach sibling $siblings {
    lappend sibling_sinks {*}[leaf_sinks [[$sibling findITerm Y] getNet]]
  }
  set sibling_masters [lsort -unique [lmap sibling $siblings {[$sibling getMaster] getName}]]
  set leaf_name eco1_clock_leaf_$group_index
  utl::info FLW 1018 [format "%s for %d new registers: branch %s, %d leaf buffers (%s), %d sinks; nearest leaf %s, %.1f um away" \
    $leaf_name [llength $members] $branch_name [llength $siblings] [join $sibling_masters ", "] [llength $sibling_sinks] \
    [$nearest_leaf getName] [expr {$best_distance / double($dbu)}]]

  # The sibling leaves' sinks on the released extraction, before the new leaf
  set sibling_before [list [mean_arrival $sibling_sinks] [mean_arrival $sibling_sinks arrival_min_rise]]

  set leaf [odb::dbInst_create $block [$nearest_leaf getMaster] $leaf_name]
  set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $branch_net
  [$leaf findITerm Y] connect $leaf_net
  foreach inst $members {
    [$inst findITerm CLK] connect $leaf_net
  }
  set master [$leaf getMaster]
  $leaf setLocation [expr {int([lindex $group_centre 0] - [$master getWidth] / 2)}] \
    [expr {int([lindex $group_centre 1] - [$master getHeight] / 2)}]
  $leaf setPlacementStatus PLACED
  lappend new_cells $leaf
  dict set new_names $leaf_name 1
  lappend clock_groups [dict create leaf $leaf members $members centre $group_centre branch $branch_name \
    siblings $siblings sinks $sibling_sinks before $sibling_before nearest $nearest_leaf]
  incr group_index
}

# Each new register's clock, traced back through the tree, must come from the
# port that the patched netlist gives it, through buffers alone
foreach inst $new_registers {
  lassign [clock_source [$inst findITerm CLK]] port path
  set wanted [dict get $clock_pins [$inst getName]]
  if {$port ne $wanted} {
    utl::error FLW 1019 "[$inst getName] is clocked from '$port' through [join $path {, }]; the patched netlist gives $wanted"
  }
}
utl::info FLW 1020 "[llength $new_registers] new registers clocked from clk through buffers alone, as the patched netlist has them"

# Leaf size
# Each leaf buffer takes the size whose arrival at its registers lies nearest
# its sibling leaves' sinks, on estimated wires at SS.
set new_clock_pins [lmap inst $new_registers {$inst findITerm CLK}]
foreach group $clock_groups {
  set leaf [dict get $group leaf]
  set pins [lmap inst [dict get $group members] {$inst findITerm CLK}]
  regexp {_ASAP7_75t_(\w+)$} [[[dict get $group nearest] getMaster] getName] -> flavour
  set best_gap inf
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
    set candidate [$db findMaster ${size}_ASAP7_75t_$flavour]
    if {$candidate eq "NULL"} {
      continue
    }
    $leaf swapMaster $candidate
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $pins] - [mean_arrival [dict get $group sinks]]}]
    if {abs($gap) < abs($best_gap)} {
      set best_gap $gap
      set best_master $candidate
    }
  }
  $leaf swapMaster $best_master
  utl::info FLW 1021 [format "%s is a %s: its registers %.1f ps from the sibling leaves' sinks at SS (estimated)" \
    [$leaf getName] [$best_master getName] $best_gap]
}
set largest [lindex [lsort -integer -decreasing -index 0 [lmap group $clock_groups \
  {list [llength [dict get $group members]] [dict get $group centre]}]] 0 1]
step_done clock

# Scan
# The new registers join chain 16 ahead of its flop nearest to the largest
# group of them, in a
# nearest-neighbour walk from the end nearest the chain's previous flop, so
# that chain 16 grows by their count and keeps its ports.
proc loads_through_buffers {net} {
  set loads {}
  set ports {}
  foreach tree_net [buffer_tree $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$tree_net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  return [list $loads $ports]
}
set chain {}
set net [[$block findBTerm "scan_in\[16\]"] getNet]
set chain_end 0
while {!$chain_end} {
  set next ""
  lassign [loads_through_buffers $net] loads ports
  if {"scan_out\[16\]" in $ports} {
    set chain_end 1
  }
  foreach load $loads {
    if {[[$load getMTerm] getName] eq "SI"} {
      if {$next ne ""} {
        utl::error FLW 1022 "Chain 16 forks at net [$net getName]"
      }
      set next $load
    }
  }
  if {$chain_end} {
    break
  }
  if {$next eq ""} {
    utl::error FLW 1023 "Chain 16 ends at net [$net getName] without reaching scan_out\[16\]"
  }
  lappend chain $next
  set net [[[$next getInst] findITerm QN] getNet]
  if {[llength $chain] > 100000} {
    utl::error FLW 1024 "Chain 16 does not end"
  }
}
set released_length [llength $chain]

set best_distance inf
foreach si $chain {
  set gap [distance [centre [$si getInst]] $largest]
  if {$gap < $best_distance} {
    set best_distance $gap
    set entry $si
  }
}
set entry_net [$entry getNet]
set source_driver [driver_of $entry_net]
set start [expr {$source_driver eq "NULL" ? $largest : [centre [$source_driver getInst]]}]
set order {}
set left $new_registers
while {[llength $left] > 0} {
  set best_distance inf
  foreach inst $left {
    set gap [distance [dict get $targets [$inst getName]] $start]
    if {$gap < $best_distance} {
      set best_distance $gap
      set nearest $inst
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set start [dict get $targets [$nearest getName]]
}
$entry disconnect
set previous $entry_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$entry connect $previous
utl::info FLW 1025 "Chain 16: [llength $order] new registers ahead of [[$entry getInst] getName];\
  $released_length flops before, [expr {$released_length + [llength $order]}] after"
step_done scan

# Legalization
# Released cells are locked, so that only the new cells move into free sites.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  utl::error FLW 1026 "[llength $moved] released cells moved in legalization: [lrange $moved 0 9]"
}
set displacement 0
foreach inst $new_cells {
  set name [$inst getName]
  if {[dict exists $targets $name]} {
    set master [$inst getMaster]
    lassign [dict get $targets $name] x y
    set gap [distance [centre $inst] [list $x $y]]
    set displacement [expr {max($displacement, $gap)}]
  }
}
utl::info FLW 1027 [format "New cells legalized, at most %.1f um from their targets; no released cell moved" \
  [expr {$displacement / double($dbu)}]]
check_placement
step_done placement

# Hold and setup after the change
# On the released extraction, with the new and changed nets estimated. An
# endpoint needs a fix where its hold slack at FF is under the margin and
# below what it was before the change: the new registers' D and SI pins, the
# read return's registers, the chain flop after the new ones, and any released
# path that the new loads slow. Each such pin gets a chain of BUFx2 ahead of
# it (about 10 ps each at FF), as many as its setup slack less 20 ps allows.
read_parasitics [changed_nets]
set margin $::env(ECO1_HOLD_MARGIN)
set hold_after [endpoint_slacks]
set hold_plan {}
dict for {pin entry} $hold_after {
  lassign $entry slack sta_pin
  set before [expr {[dict exists $hold_before $pin] ? [lindex [dict get $hold_before $pin] 0] : inf}]
  if {$slack >= $margin || $slack >= $before - 0.1} {
    continue
  }
  set setup [get_property $sta_pin slack_max]
  set count [expr {min(4, int(ceil(($margin - $slack) / 10.0)), int(floor(($setup - 20) / 25.0)))}]
  utl::info FLW 1028 [format "%s: hold %.1f ps at FF (before %s), setup %.1f ps: %d buffers" $pin $slack \
    [expr {$before == inf ? "new" : [format %.1f $before]}] $setup $count]
  if {$count >= 1} {
    lappend hold_plan [list [sta::sta_to_db_pin $sta_pin] $count]
  }
}
set hold_fixes 0
foreach entry $hold_plan {
  lassign $entry load count
  set inst [$load getInst]
  for {set index 0} {$index < $count} {incr index} {
    set net [$load getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_hold_$hold_fixes]
    set output [odb::dbNet_create $block eco1_hold_net_$hold_fixes]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set new_names [$buffer getName] 1
    incr hold_fixes
  }
}
if {$hold_fixes > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  read_parasitics [changed_nets]
}
utl::info FLW 1029 "$hold_fixes hold buffers ahead of [llength $hold_plan] pins"

# Setup after the change
# An endpoint whose setup slack at SS falls below zero and below what it was
# gets repair_timing with every released cell dont_touch, so that only new
# cells are sized or buffered; the new cells are then legalized as above.
proc setup_losses {} {
  global setup_before
  set losses {}
  dict for {pin entry} [endpoint_slacks max slow] {
    lassign $entry slack sta_pin
    set before [expr {[dict exists $setup_before $pin] ? [lindex [dict get $setup_before $pin] 0] : inf}]
    if {$slack < 0 && $slack < $before - 0.1} {
      lappend losses [list $pin $slack $before]
    }
  }
  return $losses
}
set losses [setup_losses]
foreach loss $losses {
  utl::info FLW 1039 [format "%s: setup %.1f ps at SS (before %s)" [lindex $loss 0] [lindex $loss 1] \
    [expr {[lindex $loss 2] == inf ? "new" : [format %.1f [lindex $loss 2]]}]]
}
set setup_repaired 0
if {[llength $losses] > 0} {
  set released_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      lappend released_insts [$inst getName]
    }
  }
  set_dont_touch [get_cells $released_insts]
  set count_before [llength [$block getInsts]]
  log_cmd repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  unset_dont_touch [get_cells $released_insts]
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
      lappend new_cells $inst
      dict set new_names [$inst getName] 1
    }
  }
  set setup_repaired [expr {[llength [$block getInsts]] - $count_before}]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  read_parasitics [changed_nets]
  set losses [setup_losses]
  foreach loss $losses {
    utl::warn FLW 1040 [format "%s: setup %.1f ps at SS after repair (before %s)" [lindex $loss 0] [lindex $loss 1] \
      [expr {[lindex $loss 2] == inf ? "new" : [format %.1f [lindex $loss 2]]}]]
  }
}
utl::info FLW 1041 "[llength $losses] endpoints below zero and below their released setup slack; repair_timing added $setup_repaired cells"

set new_setup inf
set new_hold inf
foreach inst $new_registers {
  foreach term {D SI} {
    set pin [get_pins [$inst getName]/$term]
    set new_setup [expr {min($new_setup, [get_property $pin slack_max])}]
    set new_hold [expr {min($new_hold, [get_property $pin slack_min])}]
  }
}
utl::info FLW 1030 [format "New registers before routing: setup %.1f ps, hold %.1f ps (estimated wires on new nets)" \
  $new_setup $new_hold]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
step_done repair
if {[info exists ::env(ECO1_PROBE)] && $::env(ECO1_PROBE) eq "repair"} {
  # A probe of placement and repair: stops before routing and writes nothing
  utl::info FLW 1042 "Probe stops after repair; step times (s): $step_times"
  exit
}

# Routing of new and touched nets
global_connect
set pins_after [net_pins $block]
set nets {}
dict for {name terms} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend nets [$block findNet $name]
  }
}
set destroyed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 1031 "[llength $nets] nets to route: new or with changed pins, $destroyed of them with released wires"
log_cmd global_route -end_incremental
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
step_done global_route

# Detailed route
# As in the released ECO rounds, a net that the router stops on for a pin
# without access point (DRT-1231) loses its wires, and the router runs again.
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set blocked 0
file delete $drc_report
if {[catch {tee -variable router_output [list log_cmd detailed_route {*}$route_args]} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_output]
  if {[llength $pins] == 0} {
    error $message
  }
  foreach {match pin} $pins {
    set term [find_iterm $block [string map {\\ ""} $pin]]
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      utl::warn FLW 1032 "Net [$net getName] loses its wires: $pin has no access point"
      odb::dbWire_destroy [$net getWire]
      lappend nets $net
      incr blocked
    }
  }
  if {$blocked == 0} {
    utl::error FLW 1033 "Detailed route stopped on pins without access on nets it was routing anew"
  }
  log_cmd detailed_route {*}$route_args
}
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set routed [design_is_routed]
step_done detailed_route

# Fill and result
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {$markers == 0 && $routed} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {
  orfs_write_db $::env(RESULTS_DIR)/${stem}-failed.odb
}
step_done fill

# Cells added, removed and moved
set added {}
set resized {}
set kept 0
# Fill is counted apart: it was taken out and placed again, and the new fill
# may reuse a released fill cell's name at another site or size.
set fill_after 0
set fill_names {}
foreach name $fillers {
  dict set fill_names $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_after
    continue
  }
  if {![dict exists $masters $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
    continue
  }
  incr kept
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[dict get $locations $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed {}
dict for {name master} $masters {
  if {[dict exists $fill_names $name]} {
    continue
  }
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set handle [open $::env(RESULTS_DIR)/eco1_cells.rpt w]
puts $handle "# Cells of the ECO against the released layout (written by flow/scripts/eco1_layout.tcl)"
puts $handle "added [llength $added] logic and clock cells, resized [llength $resized], moved [llength $moved], removed [llength $removed]"
puts $handle "fill: [llength $fillers] cells taken out, $fill_after placed again after the new cells"
puts $handle "nets routed again [llength $nets]"
foreach item $added {
  puts $handle "added [lindex $item 0] [lindex $item 1]"
}
foreach name $removed {
  set reason "not in the patch"
  foreach item $removed_cells {
    if {[lindex $item 0] eq $name} {
      set reason [lindex $item 1]
    }
  }
  puts $handle "removed $name: $reason"
}
foreach name $moved {
  puts $handle "moved $name"
}
close $handle

# Boxes of the new logic and clock cells, for the picture (make eco1-image)
set handle [open $::env(RESULTS_DIR)/eco1_cells.boxes w]
puts $handle "# name master x0 y0 x1 y1 (um), written by flow/scripts/eco1_layout.tcl"
foreach item $added {
  lassign $item name master
  set box [[$block findInst $name] getBBox]
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $name $master [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle

# Extracted timing of the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stem}.spef
file delete $::env(DESIGN_NAME).totCap
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}.spef
}
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set setup_wns [sta::worst_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
set clock_lines {}
foreach group $clock_groups {
  set pins [lmap inst [dict get $group members] {$inst findITerm CLK}]
  set sinks [dict get $group sinks]
  lappend clock_lines "[[dict get $group leaf] getName] ([[[dict get $group leaf] getMaster] getName], [llength $pins] registers):\
    branch [dict get $group branch], [llength [dict get $group siblings]] sibling leaves, [llength $sinks] sinks"
  lappend clock_lines [format "  sibling sinks before %.1f ps at SS, %.1f ps at FF; after %.1f ps at SS, %.1f ps at FF" \
    {*}[dict get $group before] [mean_arrival $sinks] [mean_arrival $sinks arrival_min_rise]]
  lappend clock_lines [format "  new registers %.1f ps at SS, %.1f ps at FF" [mean_arrival $pins] [mean_arrival $pins arrival_min_rise]]
}
step_done extraction

set summary [open $::env(REPORTS_DIR)/${stem}.txt w]
puts $summary [format "setup WNS at slow %.1f ps, hold WNS at fast %.1f ps (flow constraints, extracted)" $setup_wns $hold_wns]
foreach line $clock_lines {
  puts $summary $line
}
puts $summary "chain 16: $released_length flops before, [expr {$released_length + [llength $order]}] after"
puts $summary "cells added [llength $added], moved [llength $moved], removed [llength $removed]; hold buffers $hold_fixes"
puts $summary "nets routed again [llength $nets] ($blocked without pin access), router markers $markers"
puts $summary "step times (s): $step_times"
close $summary
utl::info FLW 1034 [format "ECO: setup %.1f ps, hold %.1f ps, %d cells added, %d nets routed again, %d markers" \
  $setup_wns $hold_wns [llength $added] [llength $nets] $markers]

if {!$routed} {
  utl::error FLW 1035 "The ECO's layout has unrouted nets"
}
if {$markers > 0} {
  utl::error FLW 1036 "$markers router markers remain after the ECO (see $drc_report)"
}
if {[llength $moved] > 0} {
  utl::error FLW 1037 "[llength $moved] released cells moved"
}
