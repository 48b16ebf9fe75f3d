# SRAM clocks back behind their gates
global block dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_pins {}
foreach entry $::top_parked_clocks {
  lassign $entry pin net
  if {[[[$pin getInst] getMaster] getName] eq "cpe_tile"} {
    lappend tile_pins $pin
  } else {
    $pin connect $net
  }
}

# Clock branch clones
# The legalizer moves a branch buffer that the tree builder placed over a
# tile to the nearest channel, which can be far from its sinks. In run p6 one
# fifth-level net of the register tree ran from its buffer in the spine to
# seven leaf buffers in the west column channel about 90 um away, and their
# inputs saw 0.33 to 0.36 ns of slew at SS in sign-off, against 0.32 ns; this
# stage's estimate gave them 0.18 ns. Run p7 gave such sinks a repeater,
# which cured the slew but put a level more on their branch: the port
# registers behind it saw the clock 60 to 110 ps after the mean, and
# sign-off's port skew failed. Moving the branch buffer to its sinks (run p8's
# first try) moved the gate tree's first level as well and took the tree's
# hold repair from 984 to 2,784 buffers. Now the sinks of a clock net with
# over 100 ps of estimated slew go to a clone of the net's driver at their
# centre, on the driver's own input: the tree keeps its depth, and only the
# clone's input wire is long, with one load. Macro clock pins keep their
# gate, whose drive the ECO sizes.
proc cell_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set branch_clones 0
set cloned_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]] || [[$driver findITerm A] getNet] eq "NULL"} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property [iterm_pin $iterm] slew_max] > 100} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_clone$branch_clones"]
  set output [odb::dbNet_create $block "[$net getName]_clone$branch_clones"]
  $output setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [cell_centre $far] x y
  $clone setLocation [expr {int($x)}] [expr {int($y)}]
  $clone setPlacementStatus PLACED
  incr branch_clones
  incr cloned_sinks [llength $far]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::info FLW 959 "$branch_clones clock branch clones drive $cloned_sinks sinks whose estimated slew was over 100 ps"

# Registers on port paths
# The registers that timing paths from the clk-timed data inputs reach, and
# those that start paths to the data outputs. Sign-off holds them within 5% of
# the period (48 ps) of the mean clock arrival of the top's registers.
set port_registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match {scan_*} [get_name $port]] && [get_name $port] ni {test_mode rst_n presetn}} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match {scan_*} [get_name $port]]} {
    lappend data_outputs $port
  }
}
# Paths go stale once timing is queried again, so the ends of each search are
# collected before the next.
set port_pins {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 10] {
  lappend port_pins [get_property $path startpoint]
}
foreach pin $port_pins {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 1} {
    dict set port_registers [sta::sta_to_db_inst $cell] 1
  }
}
utl::info FLW 964 "[dict size $port_registers] registers on port paths"

# Port register taps
source [file join [file dirname [info script]] top_port_taps.tcl]

# Tile tree
# A trunk runs from the clock port up the spine's center line to the channel
# between tile rows 1 and 2, and splits north and south to a hub in the
# channel between rows 0 and 1 and one in the channel between rows 2 and 3.
# Each hub drives a west and an east leg buffer in its channel, halfway
# between the clock pins of the two tile columns on its side, and each leg
# buffer drives a column buffer for each of those columns, in the channel
# beside the edge that carries the columns' clock pins. A column buffer drives
# the clock pins of its column in the rows above and below its channel. The
# pins sit at the tiles' mid-height, so every tile is five buffers below the
# port, a leg's wire runs half a column pitch along its channel either way,
# and a column's wire runs half a row pitch straight up and down beside the
# tiles' edge. Until run r1 each leg buffer drove its four pins itself: the
# global router, which can reach the row above only over a tile (M6 and M7)
# or along a column gap, took r1's south-west leg to tiles 4 and 5 by the
# channel north of them (504 um routed against 410 um in p10), and they saw
# the clock 53 and 67 ps after the leg's other tiles at SS, which cost flat
# hold into tile 5 at FF. No buffer falls into the keep-out, and the north
# trunk crosses it above M5.
set core [$block getCoreArea]
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_west [$core xMin]
set spine_east [$core xMax]
foreach pin $tile_pins {
  set box [[$pin getInst] getBBox]
  if {[$box xMax] < $core_center} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set trunk_x [expr {($spine_west + $spine_east) / 2}]

proc clock_buffer {name x y input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins by row (south to north) and column (west to east)
set row_pins {}
foreach pin $tile_pins {
  dict lappend row_pins [[[$pin getInst] getBBox] yMin] $pin
}
set row_ys [lsort -integer [dict keys $row_pins]]
if {[llength $row_ys] != 4} {
  utl::error FLW 953 "Expected four tile rows, found [llength $row_ys]"
}
set grid {}
foreach row $row_ys {
  set pins [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}}}} [dict get $row_pins $row]]
  if {[llength $pins] != 4} {
    utl::error FLW 955 "Expected four tiles in the row at [expr {$row / double($dbu)}] um, found [llength $pins]"
  }
  lappend grid $pins
}

set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set hub_ys {}
foreach pair {{0 1} {2 3}} {
  lassign $pair lower upper
  set lower_y [lindex [pin_center [lindex $grid $lower 0]] 1]
  set upper_y [lindex [pin_center [lindex $grid $upper 0]] 1]
  lappend hub_ys [expr {($lower_y + $upper_y) / 2}]
}
# A column buffer stands in the channel, within the tile's width, its near
# edge 0.5 um from the tile edge that carries the clock pin, on the row's
# site grid.
global column_master site_width row_x
set column_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set column_row [lindex [$block getRows] 0]
set site_width [[$column_row getSite] getWidth]
set row_x [lindex [$column_row getOrigin] 0]
proc column_buffer_x {pin} {
  global dbu column_master site_width row_x
  set box [[$pin getInst] getBBox]
  set pin_x [lindex [pin_center $pin] 0]
  set inset [expr {round(0.5 * $dbu)}]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] - $inset - [$column_master getWidth]}]
  } else {
    set x [expr {[$box xMin] + $inset}]
  }
  return [expr {$row_x + $site_width * round(($x - $row_x) / double($site_width))}]
}
set root [clock_buffer tile_clock_root $port_x [$core yMin] [$clock_port getNet]]
set middle [clock_buffer tile_clock_middle $trunk_x [expr {([lindex $hub_ys 0] + [lindex $hub_ys 1]) / 2}] $root]
foreach hub {south north} pair {{0 1} {2 3}} hub_y $hub_ys {
  set hub_net [clock_buffer tile_clock_$hub $trunk_x $hub_y $middle]
  foreach side {west east} columns {{0 1} {2 3}} {
    set xs [lmap column $columns {lindex [pin_center [lindex $grid [lindex $pair 0] $column]] 0}]
    set leg_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
    set leg_net [clock_buffer tile_clock_${hub}_$side $leg_x $hub_y $hub_net]
    foreach column $columns {
      set column_x [column_buffer_x [lindex $grid [lindex $pair 0] $column]]
      set column_net [clock_buffer tile_clock_${hub}_${side}_$column $column_x $hub_y $leg_net]
      foreach row $pair {
        [lindex $grid $row $column] connect $column_net
      }
    }
  }
}
utl::info FLW 956 [format "Tile tree: trunk at x %.2f um, hubs at y %.2f and %.2f um" \
  [expr {$trunk_x / double($dbu)}] [expr {[lindex $hub_ys 0] / double($dbu)}] [expr {[lindex $hub_ys 1] / double($dbu)}]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile insertion delay
# The slow view's clock tree path gives the latency from the tile's clock pin
# to its registers. Its first entry, at the sharpest clock slew, is the one
# nearest to the slew that the tree delivers.
set handle [open $::env(TILE_SLOW_LIB)]
set view [read $handle]
close $handle
set start [string first max_clock_tree_path $view]
if {$start < 0 || ![regexp {time_unit\s*:\s*"1(ps|ns)"} $view -> time_unit] ||
    ![regexp {values\s*\(\s*"\s*([-0-9.eE]+)} [string range $view $start end] -> insertion]} {
  utl::error FLW 951 "$::env(TILE_SLOW_LIB) gives no clock tree path for the tile"
}
if {$time_unit eq "ns"} {
  set insertion [expr {$insertion * 1000}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni {cpe_tile fakeram_256x64}} {
    lappend register_pins $pin
  }
}
set tile_clock_pins {}
foreach pin [get_pins */clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "cpe_tile"} {
    lappend tile_clock_pins $pin
  }
}

# Trim the tile tree
# The tile registers must see the clock with the top's registers, within
# half a buffer delay. Whichever side is early gets buffers at its root, one
# at a time.
set trim_master BUFx24_ASAP7_75t_L
set location [list [expr {$port_x / double($dbu)}] [expr {[$core yMin] / double($dbu) + 0.27}]]
set tile_head tile_clock_root
for {set step 0} {$step < 24} {incr step} {
  set registers [mean_arrival $register_pins]
  set tiles [expr {[mean_arrival $tile_clock_pins] + $insertion}]
  set gap [expr {$registers - $tiles}]
  utl::info FLW 952 [format "Registers at %.0f ps, tile registers at %.0f ps (%.0f ps at the pins)" \
    $registers $tiles [expr {$tiles - $insertion}]]
  if {abs($gap) < 15} {
    break
  }
  if {$gap > 0} {
    set loads [get_pins $tile_head/A]
    set tile_head clock_trim_$step
  } else {
    set loads {}
    foreach iterm [[$clock_port getNet] getITerms] {
      if {[[$iterm getInst] getName] ne $tile_head} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  insert_buffer -buffer_cell $trim_master -load_pins $loads -location $location \
    -buffer_name clock_trim_$step -net_name clock_trim_net_$step
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Port budgets follow the built tree, so the constraints are read again,
# with the flow's margins on paths into the tiles.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] top_tile_margins.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gate skew
# A gate sits a whole subtree ahead of its registers, and the enables of the
# dispatch and FIFO entry gates come out of deep distributor logic. A gate
# whose enable misses setup gets its clock later by a chain of buffers of
# about 25 ps each, as long as the registers behind it keep 40 ps of slack on
# their outputs. Ten buffers at most, since each one costs hold buffers on
# the paths into those registers.
proc gated_outputs {net} {
  set outputs {}
  if {$net eq "NULL"} {
    return $outputs
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend outputs {*}[gated_outputs [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm QN] ne "NULL"} {
      lappend outputs [get_pins [$inst getName]/QN]
    }
  }
  return $outputs
}

set delayed 0
set chains {}
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set enable_slack [get_property [get_pins $name/ENA] slack_max]
    if {$enable_slack >= 0} {
      continue
    }
    set outputs [gated_outputs [[$inst findITerm GCLK] getNet]]
    if {[llength $outputs] == 0} {
      continue
    }
    set output_slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    set earlier [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
    set count [expr {min(int(ceil(-$enable_slack / 25.0)), int(floor(($output_slack - 40) / 25.0)), 10 - $earlier)}]
    dict set chains $name [expr {$earlier + max($count, 0)}]
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins $name/CLK] -location $location \
        -buffer_name gate_skew_$delayed -net_name gate_skew_net_$delayed
      incr delayed
      incr moved
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}
utl::info FLW 954 "$delayed buffers delay the clocks of gates with late enables"


# Timing repair
repair_timing_helper

# Useful skew at the leaves
# The gated head registers of the ingress FIFOs and the egress see the clock
# earlier than the free registers that feed them, while their outputs have
# hundreds of ps to spare. On run p6's tree after its repair, 240 registers
# had under 60 ps of setup slack at D, 199 of them with their outputs over
# 80 ps better, and the sign-off's last misses (-6.1 ps) were such inputs, to
# the head registers of ingress 0, whose long wires lost about 35 ps from this
# estimate to extraction. Once the repair is done, a register whose D still
# has under 40 ps and whose output has 50 ps more leaves its leaf net for a
# chain of BUFx24 (about 25 ps each at SS) that takes half the difference,
# three at most. The registers of one leaf net that qualify share one chain,
# with the smallest delay among them. A second repair then mends the hold
# paths that the later clock shortens. Before the first repair, the same rule
# took 635 registers and 371 buffers on run p7's tree, most of which the
# repair would have met by sizing.
# Registers on port paths keep their clock (see Port register taps above).

set leaf_groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $port_registers $inst]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set input_slack [get_property [get_pins $name/D] slack_max]
  set output_slack [get_property [get_pins $name/QN] slack_max]
  if {$input_slack >= 40 || $output_slack - $input_slack < 50} {
    continue
  }
  set shift [expr {min(75.0, ($output_slack - $input_slack) / 2.0)}]
  set key [$clock_net getName]
  if {[dict exists $leaf_groups $key]} {
    lassign [dict get $leaf_groups $key] iterms smallest
    dict set leaf_groups $key [list [concat $iterms [list [$inst findITerm CLK]]] [expr {min($smallest, $shift)}]]
  } else {
    dict set leaf_groups $key [list [list [$inst findITerm CLK]] $shift]
  }
}
set skew_buffers 0
set skewed_registers 0
dict for {key group} $leaf_groups {
  lassign $group iterms shift
  set count [expr {int(floor($shift / 25.0))}]
  if {$count < 1} {
    continue
  }
  set location [lmap value [cell_centre $iterms] {expr {$value / double($dbu)}}]
  set pins [lmap iterm $iterms {iterm_pin $iterm}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name leaf_skew_$skew_buffers -net_name leaf_skew_net_$skew_buffers
    incr skew_buffers
  }
  incr skewed_registers [llength $iterms]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::info FLW 960 "$skew_buffers buffers delay the clocks of $skewed_registers registers whose inputs are late and outputs early"
repair_timing_helper
detailed_placement
check_placement -verbose

# Supply pins of the new cells
global_connect
