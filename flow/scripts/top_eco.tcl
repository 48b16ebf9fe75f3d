# Post-route timing and electrical repair of the top, with routing of the nets it touched
#
# The first round (TOP_ECO_ROUND 1) starts from the detailed route
# (5_2_route.odb) and the router's marker report; a second round starts from
# the first one's result (5_route.odb), with its fill taken out, and the first
# round's marker report. Each round writes 5_route.odb with fill.

source $::env(SCRIPTS_DIR)/load.tcl
set round [expr {[info exists ::env(TOP_ECO_ROUND)] ? $::env(TOP_ECO_ROUND) : 1}]
if {$round == 1} {
  set eco_input 5_2_route.odb
  set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
  set stem 5_4_eco
  set fix_prefix ""
} else {
  set eco_input 5_route.odb
  set marker_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set stem 5_5_eco
  # The first round's cell and net names stand
  set fix_prefix eco${round}_
}
load_design $eco_input 5_1_grt.sdc
# A second round starts from a filled layout: the fill goes before any
# parasitics are read (taken out later, it left the estimator inconsistent,
# EST-0104), and comes back at the end.
if {$round > 1} {
  remove_fillers
}

# Port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc step_done {name} {
  global step_times step_start
  lappend step_times $name [expr {[clock seconds] - $step_start}]
  set step_start [clock seconds]
}
set step_times {}
set step_start [clock seconds]

# Parasitics of the routed wires
# Each corner reads the SPEF for itself. Read once for both, it gave p5 a hold
# slack of -58.7 ps at fast on 215 endpoints, against sign-off's -56.2 ps on
# 200, which one read for each corner matches. The estimate beforehand serves
# the nets that the resizer changes, since without it they are timed with no
# wire at all (EST-0027, and the kit has no wire load models).
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_figures {} {
  set setup_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set hold_ends [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  return [dict create \
    setup_wns [sta::worst_slack -max -scene slow] \
    setup_tns [sta::total_negative_slack -max -scene slow] \
    setup_count [llength $setup_ends] \
    hold_wns [sta::worst_slack -min -scene fast] \
    hold_tns [sta::total_negative_slack -min -scene fast] \
    hold_count [llength $hold_ends] \
    slew_count [sta::max_slew_violation_count] \
    cap_count [sta::max_capacitance_violation_count]]
}

proc report_figures {label figures} {
  dict with figures {
    utl::info FLW 972 [format "%s: setup %.1f ps at slow (TNS %.1f, %d endpoints),\
      hold %.1f ps at fast (%d endpoints), slew %d pins, capacitance %d pins" \
      $label $setup_wns $setup_tns $setup_count $hold_wns $hold_count $slew_count $cap_count]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Extracted timing before repair
# Extraction rewrites every wire of the database in its own order, after
# which the router took p5's routing for new (99,751 markers a tenth into its
# first pass, against none without extraction). The wires before repair are
# therefore extracted in a session of their own, and those after it only once
# the result is written.
set extraction $::env(OBJECTS_DIR)/${stem}_extract.tcl
set handle [open $extraction w]
puts $handle [join [list \
  {source $::env(SCRIPTS_DIR)/load.tcl} \
  "load_design $eco_input 5_1_grt.sdc" \
  {define_process_corner -ext_model_index 0 X} \
  {extract_parasitics -ext_model_file $::env(RCX_RULES)} \
  "write_spef $::env(RESULTS_DIR)/${stem}_before.spef" \
  {file delete $::env(DESIGN_NAME).totCap} \
] "\n"]
close $handle
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr
read_parasitics $::env(RESULTS_DIR)/${stem}_before.spef

# The port budgets count from the register clock pin nearest the mean clock
# arrival, which sign-off picks on the extracted wires. Read before any wire,
# the constraints picked another register in run p7, and the ECO read +10.3 ps
# where sign-off read -15.0 ps on pos_ready's paths. They are read again here
# and after the last extraction.
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set before [timing_figures]
report_figures "Before repair" $before


# Hold endpoints on the extracted wires
# The hold repair below works on estimated wires, which repair_design leaves
# behind. In run p7 it left three endpoints at -11.2 ps on the extraction
# that the estimate had passed, into the collector's capture registers of
# tiles 11 and 14, whose setup slack was over 100 ps. Every endpoint that
# misses hold on the extraction is noted with the count of BUFx2 (about
# 10 ps each at FF, 25 ps at SS) that would lift it to the margin, three at
# most and as many as its setup slack less 20 ps allows. After the repair,
# those whose D net the repair left as it was get that chain ahead of the pin.
# (Taking every endpoint under the margin, 171 in run p7b, added 199 buffers
# to paths that passed already.)
set hold_plan {}
set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
# The paths go stale once timing updates, so their endpoints are collected
# before any other query.
set pins [lmap path $paths {get_property $path endpoint}]
foreach pin $pins {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1 || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  set count [expr {min(3, int(ceil(($::env(HOLD_SLACK_MARGIN) - $hold) / 10.0)), int(floor(($setup - 20) / 25.0)))}]
  if {$count >= 1} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend hold_plan [list $iterm [[$iterm getNet] getName] $count]
  }
}
utl::info FLW 987 "[llength $pins] endpoints miss hold on the extracted wires, [llength $hold_plan] of them with setup to spare"

# Slew on the extracted wires
# repair_design below estimates every wire again, and in run p7 two drivers
# that it passed broke the slew limit in sign-off on their extracted nets
# (OA21x2 cells, 0.349 and 0.328 ns at SS into tile 15 and the egress, with no
# larger size in the library). Run p7b took every net whose pins read over
# 315 ps by their slew property instead, 143 nets where the limit check listed
# 9 pins, and the reroute of their buffers left 209 markers. The nets are
# therefore taken from the timer's own limit check on the extraction: each
# net with a violating pin gets a BUFx12f beside its driver after the repair,
# which then drives all of the net's loads, if the net still has that driver
# and its setup slack at the driver allows the buffer's delay (20 ps).
set slew_report $::env(REPORTS_DIR)/${stem}_slew_before.rpt
report_check_types -max_slew -violators -no_line_splits > $slew_report
set handle [open $slew_report]
set slew_text [read $handle]
close $handle
set slew_plan {}
foreach line [split $slew_text "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[-0-9.eE]+\s+[-0-9.eE]+\s+-[0-9.eE]+\s+\(VIOLATED\)} $line -> pin_name]} {
    utl::error FLW 988 "Unread line of the slew check: $line"
  }
  set pin [get_pins $pin_name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  dict set slew_plan [$net getName] [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
}
utl::info FLW 989 "[dict size $slew_plan] nets break the slew limit on the extracted wires"
step_done extraction

# Placement and connections before repair
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Tile and register clock means
# In run p6 the extracted tile registers saw the clock 1.7 ps before the top's
# registers at SS and 30.6 ps after them at FF, against a bar of 30 ps either
# way, since the tile tree's long legs hardly speed up at FF while the register
# tree's buffers do. The tree stage balances the slow corner alone. One BUFx16f
# ahead of the register tree (17.5 ps at SS and 10.8 ps at FF on p6) centres
# both, at about -19 and +20 ps. Added in every case, it took run p9b to
# -34.0 ps at SS (+4.9 ps at FF): p9b's tree had the tiles 16.5 ps early at SS
# already. The FF gap stood about 32 ps above the SS gap in both runs, so the
# buffer is added only where the extracted SS gap (tile registers less top
# registers, the tile's slow view giving its insertion) is above -10 ps, that
# is where FF would be over about +22 ps. Run p10's tree came out the other
# way: its ECO read -34.0 ps at SS before any buffer, which fails the bar at
# SS. Where the SS gap is below -25 ps, the BUFx16f goes ahead of the tile
# tree instead, and delays the tiles by the same 17.5 ps at SS and 10.8 ps at
# FF (-34 ps then comes to about -16.5 at SS and +9 at FF). A database that
# has either buffer keeps it, and the second round adds none.
set clock_net [[$block findBTerm clk] getNet]
set register_loads {}
set tile_head ""
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {$name eq "tile_clock_root" || [string match tile_balance* $name]} {
    set tile_head $iterm
  } else {
    lappend register_loads $iterm
  }
}
if {$tile_head eq ""} {
  utl::error FLW 981 "The clock port drives no tile tree (tile_clock_root or tile_balance)"
}
if {[llength $register_loads] != 1} {
  utl::error FLW 979 "The clock port drives [llength $register_loads] cells besides the tile tree, not one"
}
set register_head [[lindex $register_loads 0] getInst]
if {![string match clock_balance* [$register_head getName]] && ![string match tile_balance* [[$tile_head getInst] getName]]} {
  set handle [open $::env(TILE_SLOW_LIB)]
  set view [read $handle]
  close $handle
  set start [string first max_clock_tree_path $view]
  if {$start < 0 || ![regexp {time_unit\s*:\s*"1(ps|ns)"} $view -> time_unit] ||
      ![regexp {values\s*\(\s*"\s*([-0-9.eE]+)} [string range $view $start end] -> insertion]} {
    utl::error FLW 995 "$::env(TILE_SLOW_LIB) gives no clock tree path for the tile"
  }
  if {$time_unit eq "ns"} {
    set insertion [expr {$insertion * 1000}]
  }
  set register_total 0.0
  set register_count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {cpe_tile fakeram_256x64}} {
      set register_total [expr {$register_total + [get_property $pin arrival_max_rise]}]
      incr register_count
    }
  }
  set tile_total 0.0
  set tile_count 0
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "cpe_tile"} {
      set tile_total [expr {$tile_total + [get_property [get_pins [get_full_name $cell]/clk] arrival_max_rise] + $insertion}]
      incr tile_count
    }
  }
  set mean_gap [expr {$tile_total / $tile_count - $register_total / $register_count}]
  if {$mean_gap > -10} {
    set location [lmap value [$register_head getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
      -load_pins [get_pins [$register_head getName]/[[[lindex $register_loads 0] getMTerm] getName]] \
      -location $location -buffer_name clock_balance -net_name clock_balance_net
    utl::info FLW 980 [format "Tile registers %.1f ps from the top's at SS: a BUFx16f ahead of %s delays the register tree" \
      $mean_gap [$register_head getName]]
  } elseif {$mean_gap < -25} {
    set tile_root [$tile_head getInst]
    set location [lmap value [$tile_root getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
      -load_pins [get_pins [$tile_root getName]/[[$tile_head getMTerm] getName]] \
      -location $location -buffer_name tile_balance -net_name tile_balance_net
    utl::info FLW 982 [format "Tile registers %.1f ps from the top's at SS: a BUFx16f ahead of %s delays the tile tree" \
      $mean_gap [$tile_root getName]]
  } else {
    utl::info FLW 996 [format "Tile registers %.1f ps from the top's at SS: both trees keep their delay" $mean_gap]
  }
}

# Repair
set ::top_eco_stage 1
source $::env(TOP_SCRIPTS_DIR)/top_pre_grt.tcl
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Setup on the extracted wires
# Setup is repaired first, while the extracted parasitics stand, since
# repair_design estimates every wire afresh: in run p6 it turned -35.3 ps
# extracted into -1.3 ps estimated, and the repair then left the misses alone.
# Only sizing, threshold swaps and pin swaps serve here, because buffering and
# cloning build their trees from global routes, which a routed database lacks
# (RSZ-0074). A resized cell's nets are estimated again, so the repair's own
# figures run ahead of the extraction: on p6 it reported +3.4 ps after three
# resized cells, and the stage ended at -6.1 ps extracted, from -35.3. The
# sizing therefore aims at TOP_ECO_SETUP_MARGIN (20 ps) above the margin of
# the other repairs.
log_cmd repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -sequence "vt_swap,sizeup,swap" -verbose

# Slew and hold on estimated wires
# In a second round, repair_design stopped on a net that the first round had
# changed, whose global route the database no longer holds (RSZ-0074), and
# the hold repair builds buffers from the same routes. That round therefore
# mends hold and slew by the plans taken from its extraction alone.
# The repair builds its buffer trees from the estimate's Steiner trees only
# when every wire is estimated anew. With the extraction still loaded, it took
# them from global routes, which the routed database lacks, and stopped on
# RSZ-0074 (p9b's routed top without the register tree's BUFx16f; the buffer's
# insertion had hidden this). A probe on that database stopped on RSZ-0074
# without the estimate and passed with it (21 nets over the slew limit, 5
# buffers).
if {$round == 1} {
  estimate_parasitics -placement
  log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
}

# SRAM clock gates
# Each SRAM's clock gate drives the SRAM's clock pin about 45 um away, and in
# run p6 the ICGx1 gave 0.38 to 0.39 ns of slew there at SS, against 0.32 ns.
# The gates take the x4 drive of the same threshold. The swap waits for
# repair_design, since on the extracted wires it stops on EST-0104.
foreach gate [$block getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> threshold]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_macro 0
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    replace_cell [get_cells [$gate getName]] ICGx4_ASAP7_75t_$threshold
    utl::info FLW 983 "[$gate getName] takes ICGx4_ASAP7_75t_$threshold"
  }
}


if {$round == 1} {
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

# Hold endpoints that the repair leaves
# repair_timing -hold can stop with endpoints short of its margin (RSZ-0064),
# and it sees estimated wires. The endpoints noted on the extraction whose D
# net is unchanged get their chain of BUFx2 here. The buffers are made in the
# database, since insert_buffer stopped in the legalizer (signal 8 in
# dpl::Opendp::pointOffMacro) on this design; detailed placement below
# legalizes them with the other new cells.
set hold_fixes 0
set hold_pins 0
foreach entry $hold_plan {
  lassign $entry load net_name count
  if {[$load getNet] eq "NULL" || [[$load getNet] getName] ne $net_name} {
    continue
  }
  set inst [$load getInst]
  for {set buffer_index 0} {$buffer_index < $count} {incr buffer_index} {
    set net [$load getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${fix_prefix}hold_fix_$hold_fixes]
    set output [odb::dbNet_create $block ${fix_prefix}hold_fix_net_$hold_fixes]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr hold_fixes
  }
  incr hold_pins
}
estimate_parasitics -placement
utl::info FLW 984 "$hold_fixes buffers ahead of $hold_pins hold endpoints that the repair left"

# Where a slew buffer goes
# Beside its driver, unless every load lies more than 80 um from the driver
# (centres, Manhattan), as on the net into _30588_/A1 in run p10c: from a
# driver at the west edge to a load by the keep-out, some 240 um, where a
# BUFx12f beside the driver in each round left 329.5 and then 326.0 ps at the
# load, since the wire's own RC sets the slew. The buffer then goes halfway
# between the driver and the loads' centre, moved out of any macro or hard
# placement blockage there to 1 um past its nearest edge, so that the
# legalizer finds it a site in the channel or the spine beside it.
proc slew_buffer_location {block driver net} {
  set dbu [$block getDbUnitsPerMicron]
  set box [[$driver getInst] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set sx 0
  set sy 0
  set count 0
  set near 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $x0) + abs($y - $y0) <= 80 * $dbu} {
      set near 1
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {$near || $count == 0 || [llength [$net getBTerms]] > 0} {
    return [list {*}[[$driver getInst] getLocation] 0]
  }
  set x [expr {($x0 + $sx / $count) / 2}]
  set y [expr {($y0 + $sy / $count) / 2}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set step [expr {1 * $dbu}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $obstacles {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}] 1]
}

set slew_fixes 0
set slew_repeaters 0
dict for {net_name driver_name} $slew_plan {
  lassign $driver_name inst_name term_name
  set inst [$block findInst $inst_name]
  set driver [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
  set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    utl::warn FLW 992 "$net_name was changed by the repair and gets no slew buffer"
    continue
  }
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set setup [get_property $driver_pin slack_max]
  if {$setup < 20} {
    utl::warn FLW 993 [format "%s keeps its slew miss: %.1f ps of setup slack at its driver" $net_name $setup]
    continue
  }
  lassign [slew_buffer_location $block $driver $net] x y halfway
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${fix_prefix}slew_fix_$slew_fixes]
  set output [odb::dbNet_create $block ${fix_prefix}slew_fix_net_$slew_fixes]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$halfway} {
    utl::info FLW 933 [format "%s: its BUFx12f goes halfway to its loads, at (%.1f, %.1f) um" $net_name \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr slew_repeaters
  }
  incr slew_fixes
}
estimate_parasitics -placement
utl::info FLW 994 "$slew_fixes BUFx12f drive the nets that broke the slew limit when extracted,\
  $slew_repeaters of them halfway to their loads"
step_done repair

# Only new and resized cells move
set added 0
set resized 0
set kept 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  incr kept
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $masters] - $kept}]
utl::info FLW 973 "$added cells added, $resized resized, $removed removed"
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
step_done placement

# Nets whose pins changed or moved
set pins_after [net_pins $block]
set nets {}
dict for {name terms} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    lappend nets [$block findNet $name]
  }
}
set touched [llength $nets]

# Nets with markers in the router's last report
set report [open $marker_report]
set names {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      lappend names [string range $source 4 end]
    }
  }
}
close $report
set marked 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 970 "Net $name of the router's report is not in the database"
  }
  if {[$net getSigType] ni {POWER GROUND} && $net ni $nets} {
    lappend nets $net
    incr marked
  }
}

# Nets on the keep-out's track margins
# A layout from before the margins (run p10's and earlier) gets them here, and
# the nets with wires on them are routed again with the rest.
source [file join $::env(TOP_SCRIPTS_DIR) top_keepout_margin.tcl]
set margins [keepout_margins $block]
set on_margins 0
if {[llength $margins] > 0} {
  foreach net [nets_on_boxes $block $margins] {
    if {$net ni $nets} {
      lappend nets $net
      incr on_margins
    }
  }
  utl::info FLW 932 "[llength $margins] track margins added beside the keep-out; $on_margins more nets on them"
}

set destroyed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 974 "[llength $nets] nets to route: $touched changed by the repair, $marked with markers,\
  $on_margins on the keep-out's margins, $destroyed of them with wires"
log_cmd global_route -end_incremental

# Clock root rules
# As in the tile, a second router session flags the tree's root wires against
# their double spacing rule, which sign-off does not hold them to.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
step_done global_route

# Detailed route
# The router can stop in its first pass with DRT-1231, a pin without access
# point, on a net that the repair did not touch. That net loses its wires too,
# and the router runs once more.
set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set passes 1
set blocked 0
file delete $drc_report
if {[llength $nets] == 0} {
  # Nothing changed and no markers: the routing stands, with an empty report.
  set passes 0
  close [open $drc_report w]
} elseif {[catch {tee -variable router_output [list log_cmd detailed_route {*}$route_args]} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_output]
  if {[llength $pins] == 0} {
    error $message
  }
  foreach {match pin} $pins {
    set split [string last / $pin]
    set owner [string range $pin 0 [expr {$split - 1}]]
    set term_name [string range $pin [expr {$split + 1}] end]
    if {$owner eq "PIN"} {
      set term [$block findBTerm $term_name]
    } else {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $owner]]
      }
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      utl::error FLW 975 "Pin $pin of the router's message is on no net of the database"
    }
    set net [$term getNet]
    if {[$net getWire] ne "NULL"} {
      utl::warn FLW 976 "Net [$net getName] loses its wires: $pin has no access point"
      odb::dbWire_destroy [$net getWire]
      incr blocked
    }
  }
  if {$blocked == 0} {
    utl::error FLW 977 "Detailed route stopped on pins without access on nets it was routing anew"
  }
  incr passes
  log_cmd detailed_route {*}$route_args
}
step_done detailed_route

# Markers and open nets
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set routed [design_is_routed]

# Fill and result
# A layout with markers or open nets is written aside, so that the final
# stage never starts from it.
if {$markers == 0 && $routed} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
} else {
  orfs_write_db $::env(RESULTS_DIR)/${stem}-failed.odb
}
step_done fill

# Extracted timing after repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stem}.spef
file delete $::env(DESIGN_NAME).totCap
read_parasitics $::env(RESULTS_DIR)/${stem}.spef
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set after [timing_figures]
report_figures "After repair" $after
step_done final_extraction

# Summary
set summary [open $::env(REPORTS_DIR)/${stem}.txt w]
puts $summary [format "%-38s %10s %10s" "" before after]
foreach {key label digits} {
  setup_wns "setup WNS at slow (ps)" 1 setup_tns "setup TNS at slow (ps)" 1
  setup_count "setup endpoints at slow" 0 hold_wns "hold WNS at fast (ps)" 1
  hold_tns "hold TNS at fast (ps)" 1 hold_count "hold endpoints at fast" 0
  slew_count "slew violations, both corners (pins)" 0
  cap_count "capacitance violations (pins)" 0
} {
  puts $summary [format "%-38s %10.${digits}f %10.${digits}f" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary ""
puts $summary "cells added $added, resized $resized, removed $removed"
puts $summary "nets routed again [expr {[llength $nets] + $blocked}] ($touched changed by the repair,\
  $marked with markers, $on_margins on the keep-out's margins, $blocked without pin access)"
puts $summary "detailed route passes $passes, markers left $markers"
puts $summary "step times (s): $step_times"
close $summary

if {!$routed} {
  utl::error FLW 971 "The repaired top has unrouted nets"
}
if {$markers > 0} {
  utl::error FLW 978 "$markers router markers remain after the ECO (see $drc_report)"
}
