# Port register taps, sourced by top_post_cts.tcl once the register tree stands
#
# Sign-off holds the registers on port paths within 5% of the period (48 ps) of
# the mean clock arrival of the top's registers. In run p8 the egress port
# registers (pos_valid and the spare entry pointers) hung from a branch clone
# whose driver the legalizer had moved to the spine, about 100 um away: they
# saw the clock 71 ps after the mean at this stage and 66 to 71 ps after it at
# global route, and every clock net within 25 um of them was as late, as its
# long wire gave the clone's input 130 ps of slew. Port registers of the clk
# tree more than 20 ps from the mean are therefore grouped by place (30 um),
# and each group gets a BUFx24 tap at its centre. The tap's feed is a net of the
# register tree within 120 um: a first feed is taken from a model of the wire
# (0.35 ps/um) and the tap's delay (40 ps), the tap's own delay is measured,
# and the four feeds that the model then ranks best are each tried, with
# parasitics estimated again, and the tap keeps the one that brings its
# registers nearest the mean. The tile tree and the trim buffers feed no tap.
# Needs: block, dbu, port_registers (instances), cell_centre, iterm_pin.

proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root ""
  if {[llength [$net getBTerms]] > 0} {
    set root [[lindex [$net getBTerms] 0] getName]
  } elseif {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set clock_roots($name) $root
  return $root
}

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {cpe_tile fakeram_256x64}} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc clock_arrival {iterm} {
  return [get_property [iterm_pin $iterm] arrival_max_rise]
}

# Feed nets with the places and the earliest arrival of their sinks
proc feed_nets {} {
  global block
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0 || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match tile_clock* [$driver getName]] || [string match clock_trim* [$driver getName]] ||
        [string match port_tap* [$driver getName]] || [clock_root $net] ne "clk"} {
      continue
    }
    set places {}
    set earliest 1e9
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match port_tap* [[$iterm getInst] getName]]} {
        continue
      }
      lappend places [[$iterm getInst] getLocation]
      set earliest [expr {min($earliest, [clock_arrival $iterm])}]
    }
    if {[llength $places] > 0} {
      lappend feeds [list $net $earliest $places]
    }
  }
  return $feeds
}

# Feeds within 120 um, ranked by the model's error for a tap of the given delay
proc ranked_feeds {feeds centre target tap_delay} {
  global dbu
  lassign $centre x y
  set ranked {}
  foreach feed $feeds {
    lassign $feed net arrival places
    set distance 1e12
    foreach place $places {
      set distance [expr {min($distance, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
    }
    set distance [expr {$distance / double($dbu)}]
    if {$distance > 120} {
      continue
    }
    set predicted [expr {$arrival + 0.35 * $distance + $tap_delay}]
    lappend ranked [list $net [expr {abs($predicted - $target)}]]
  }
  return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

proc tap_offset {group mean} {
  set arrivals [lmap clock $group {clock_arrival $clock}]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
  return [expr {abs($low) > abs($high) ? $low : $high}]
}

# A flip-flop's clock pin on the clk tree. Clock gates are no registers to
# sign-off's port skew, and a tap ahead of one moves its whole subtree.
proc register_clock {clock} {
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set master [[[$clock getInst] getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    return 0
  }
  return [expr {[clock_root [$clock getNet]] eq "clk"}]
}

proc feed_tap {tap net} {
  set input [$tap findITerm A]
  $input disconnect
  $input connect $net
}

set port_mean [register_mean]
set off_registers {}
dict for {inst flag} $port_registers {
  set clock [$inst findITerm CLK]
  if {![register_clock $clock]} {
    continue
  }
  if {abs([clock_arrival $clock] - $port_mean) > 20} {
    lappend off_registers $clock
  }
}
set groups {}
foreach clock $off_registers {
  lassign [[$clock getInst] getLocation] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [[[lindex $groups $index 0] getInst] getLocation] gx gy
    if {abs($gx - $x) + abs($gy - $y) <= 30 * $dbu} {
      lset groups $index [concat [lindex $groups $index] [list $clock]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $clock]
  }
}

# First feeds from the model
set feeds [feed_nets]
set taps {}
foreach group $groups {
  set before [tap_offset $group $port_mean]
  set centre [cell_centre $group]
  set ranked [ranked_feeds $feeds $centre $port_mean 40]
  if {[llength $ranked] == 0} {
    utl::warn FLW 966 "No clk tree net within 120 um of [llength $group] port registers at\
      ([join [lmap v $centre {format %.1f [expr {$v / $dbu}]}] {, }]) um"
    continue
  }
  set index [llength $taps]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] port_tap_$index]
  set output [odb::dbNet_create $block port_tap_net_$index]
  $output setSigType CLOCK
  [$tap findITerm A] connect [lindex $ranked 0]
  [$tap findITerm Y] connect $output
  foreach clock $group {
    $clock disconnect
    $clock connect $output
  }
  $tap setLocation [expr {int([lindex $centre 0])}] [expr {int([lindex $centre 1])}]
  $tap setPlacementStatus PLACED
  lappend taps [list $tap $group $centre $before]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trials of the four best feeds for the measured tap delay
set port_mean [register_mean]
set trials {}
set best {}
foreach entry $taps {
  lassign $entry tap group centre before
  set offset [tap_offset $group $port_mean]
  dict set best [$tap getName] [list [[$tap findITerm A] getNet] $offset]
  if {abs($offset) <= 10} {
    dict set trials [$tap getName] {}
    continue
  }
  set arrivals [lmap clock $group {clock_arrival $clock}]
  set tap_delay [expr {[tcl::mathfunc::max {*}$arrivals] - [clock_arrival [$tap findITerm A]]}]
  set ranked [ranked_feeds $feeds $centre $port_mean $tap_delay]
  dict set trials [$tap getName] [lrange [lsearch -all -inline -not -exact $ranked [[$tap findITerm A] getNet]] 0 3]
}
for {set trial 0} {$trial < 4} {incr trial} {
  set tried 0
  foreach entry $taps {
    set tap [lindex $entry 0]
    set candidate [lindex [dict get $trials [$tap getName]] $trial]
    if {$candidate ne ""} {
      feed_tap $tap $candidate
      incr tried
    }
  }
  if {$tried == 0} {
    break
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set port_mean [register_mean]
  foreach entry $taps {
    lassign $entry tap group
    set offset [tap_offset $group $port_mean]
    if {abs($offset) < abs([lindex [dict get $best [$tap getName]] 1])} {
      dict set best [$tap getName] [list [[$tap findITerm A] getNet] $offset]
    }
  }
}
foreach entry $taps {
  set tap [lindex $entry 0]
  feed_tap $tap [lindex [dict get $best [$tap getName]] 0]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_mean [register_mean]
foreach entry $taps {
  lassign $entry tap group centre before
  utl::info FLW 965 [format "%s feeds %d port registers from %s: %.1f ps from the mean (%.1f before)" \
    [$tap getName] [llength $group] [[[$tap findITerm A] getNet] getName] [tap_offset $group $port_mean] $before]
}
set worst 0.0
dict for {inst flag} $port_registers {
  set clock [$inst findITerm CLK]
  if {[register_clock $clock]} {
    set worst [expr {max($worst, abs([clock_arrival $clock] - $port_mean))}]
  }
}
utl::info FLW 967 [format "%d port register taps; port registers now within %.1f ps of the mean %.1f ps" \
  [llength $taps] $worst $port_mean]
