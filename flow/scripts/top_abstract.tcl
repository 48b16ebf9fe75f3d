# Abstract of the routed top for the chip: one timing view a session, then the LEF

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_VIEW_ODB)

# Extracted parasitics
# A view timed on estimated wires would give the chip figures that no layout has, so
# the session stops without a SPEF.
if {![env_var_exists_and_non_empty TOP_SPEF] || ![file isfile $::env(TOP_SPEF)]} {
  utl::error FLW 910 "No SPEF for the top's timing view (TOP_SPEF)"
}
read_spef $::env(TOP_SPEF)

# Every net with a load must be annotated in full. A SPEF of another layout, or nodes
# that the reader cannot place, would otherwise leave nets timed with pin loads only.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_line " unannotated drivers.\n"
set unannotated_start [string first $unannotated_line $annotation]
set partial_start [string first " partially unannotated drivers.\n" $annotation]
if {![regexp {^Found (\d+)$} [string range $annotation 0 $unannotated_start-1] -> unannotated]
    || ![regexp {\nFound (\d+)$} [string range $annotation 0 $partial_start-1] -> partial]} {
  utl::error FLW 912 "Unreadable parasitic annotation report"
}

# Drivers without a net or without loads need no parasitics
set loaded {}
set drivers [string range $annotation $unannotated_start+[string length $unannotated_line] \
  [string last \n $annotation $partial_start]]
foreach name [split [string trim $drivers] \n] {
  set name [string trim $name]
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
    if {[llength $loaded] == 5} {
      break
    }
  }
}
puts "Parasitics: $unannotated drivers unannotated, $partial partially"
if {$partial > 0} {
  utl::error FLW 913 "$::env(TOP_SPEF) annotates $partial drivers only in part, at the nodes that\
    read_spef could not find"
}
if {[llength $loaded] > 0} {
  utl::error FLW 914 "$::env(TOP_SPEF) leaves drivers with loads unannotated: [join $loaded]"
}

# Only one corner is loaded. With several, every view gets the slow corner's clock to
# output, which hides hold misses at the chip.
set corner $::env(CORNERS)
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name cpe_$corner -cell_name cpe $::env(TOP_VIEW_DIR)/cpe_$corner.lib

# The LEF does not depend on the corner, so the slow session writes it
if {$corner ne "slow"} {
  exit
}
set lef $::env(TOP_VIEW_DIR)/cpe.lef
write_abstract_lef -bloat_occupied_layers $lef

# Obstructions
# The tool obstructs each occupied layer over the whole die, the pins included. We
# obstruct the die on the same layers less two kinds of hole: each pin grown by its
# layer's spacing, so that the chip can reach the signal pins on M4 and M5 and the
# supply straps on M9, and each routing obstruction of the block shrunk by that
# spacing, so that the keep-out stays open on M1 to M5 for the chip's monitor. The
# block has no metal of another net in either kind of hole.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc pin_holes {block layer} {
  set spacing [$layer getSpacing]
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  return $holes
}

proc keepout_holes {block layer} {
  set spacing [$layer getSpacing]
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend holes [list [expr {[$box xMin] + $spacing}] [expr {[$box yMin] + $spacing}] \
        [expr {[$box xMax] - $spacing}] [expr {[$box yMax] - $spacing}]]
    }
  }
  return $holes
}

# Cuts the die into columns at every edge of a hole, and obstructs what the holes leave
# of each column
proc obstruction_boxes {die holes} {
  lassign $die left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $left && $x < $right} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]

  set boxes {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left <= $x0 && $hole_right >= $x1} {
        lappend spans [list [expr {max($hole_bottom, $bottom)}] [expr {min($hole_top, $top)}]]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_bottom span_top
      if {$span_bottom > $y} {
        lappend boxes [list $x0 $y $x1 $span_bottom]
      }
      set y [expr {max($y, $span_top)}]
    }
    if {$y < $top} {
      lappend boxes [list $x0 $y $x1 $top]
    }
  }
  return $boxes
}

# The layers are the routing layers that the tool found occupied
set file [open $lef]
set text [read $file]
close $file
if {![regexp {\n  OBS\n(.*?)\n  END\nEND cpe\n} $text -> tool_obstructions]} {
  utl::error FLW 911 "No obstructions in $lef"
}
set layers {}
foreach {match name} [regexp -all -inline {LAYER (\S+) ;} $tool_obstructions] {
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "ROUTING" && $layer ni $layers} {
    lappend layers $layer
  }
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "  OBS\n"
foreach layer $layers {
  set holes [concat [pin_holes $block $layer] [keepout_holes $block $layer]]
  puts "[$layer getName]: [llength $holes] holes"
  append obstructions "    LAYER [$layer getName] ;\n"
  foreach box [obstruction_boxes $die_box $holes] {
    append obstructions "      RECT [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] ;\n"
  }
}
append obstructions "  END\n"

regsub {  OBS\n.*?  END\n(END cpe\n)} $text "$obstructions\\1" text
set file [open $lef w]
puts -nonewline $file $text
close $file
