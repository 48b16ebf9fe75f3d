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

# Estimate notice at the top of the view
set libraries $::env([string toupper $corner]_LIB_FILES)
set view $::env(TOP_VIEW_DIR)/cpe_$corner.lib
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts $file [join [list \
  "/*" \
  " * Timing view of cpe at the $corner corner. It is an estimate, not a sign-off view." \
  " *" \
  " * Written by write_timing_model in flow/scripts/top_abstract.tcl from" \
  " *   database     $::env(TOP_VIEW_ODB)" \
  " *   parasitics   $::env(TOP_SPEF)" \
  " *   constraints  $::env(TOP_VIEW_SDC)" \
  " *   tile view    [lsearch -inline -glob $libraries *cpe_tile_*.lib]" \
  " *   SRAM view    [lsearch -inline -glob $libraries *fakeram_256x64.lib]" \
  " * with the ASAP7 libraries of this corner. The SRAM view is the kit's typical model," \
  " * used at every corner. The view carries no OCV derates, so the chip's timing must" \
  " * apply its own to every arc." \
  " */"] \n]
puts -nonewline $file $text
close $file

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

# The keep-out's obstructions are those of 40 x 40 um and more; the track
# margins beside them (top_keepout_margin.tcl) stay obstructed.
proc keepout_holes {block layer} {
  set spacing [$layer getSpacing]
  set dbu [$block getDbUnitsPerMicron]
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box getDX] >= 40 * $dbu && [$box getDY] >= 40 * $dbu} {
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

# Spacing rule of the obstructions
# Each obstruction box is wider than the wide-metal threshold, so without a rule the
# chip's router keeps the wide-metal spacing from it, which a pin hole grown by the
# minimum spacing does not leave. A layer with signal pins therefore carries the
# minimum width as its DESIGNRULEWIDTH where all of the top's wide metal on that layer
# (supply wires, wide non-default rules, macros with wide metal or with obstructions
# without a rule) lies at least the wide spacing inside the die edge and every hole:
# the metal that the chip can come near is then minimum-width routing. Here that holds
# for the M4 and M5 pins, and M9, with supply pins only, keeps the wide spacing.
proc wide_metal {block layer} {
  set width [$layer getWidth]
  foreach rule [$block getNonDefaultRules] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > $width} {
      set die [$block getDieArea]
      return [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    }
  }

  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && min([$box getDX], [$box getDY]) > $width} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set wide 0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer && ([$box getDesignRuleWidth] <= 0 || [$box getDesignRuleWidth] > $width)} {
        set wide 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer && min([$box getDX], [$box getDY]) > $width} {
            set wide 1
          }
        }
      }
    }
    if {$wide} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set signal_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ni $signal_layers} {
        lappend signal_layers [$box getTechLayer]
      }
    }
  }
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions "  OBS\n"
foreach layer $layers {
  set holes [concat [pin_holes $block $layer] [keepout_holes $block $layer]]
  puts "[$layer getName]: [llength $holes] holes"

  set rule ""
  if {$layer in $signal_layers} {
    set margin [$layer getSpacing 1000000 1000000]
    set near 0
    foreach box [wide_metal $block $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 < [$die xMin] + $margin || $y0 < [$die yMin] + $margin
          || $x1 > [$die xMax] - $margin || $y1 > [$die yMax] - $margin} {
        incr near
        continue
      }
      foreach hole $holes {
        lassign $hole left bottom right top
        if {$x0 < $right + $margin && $x1 > $left - $margin && $y0 < $top + $margin && $y1 > $bottom - $margin} {
          incr near
          break
        }
      }
    }
    if {$near} {
      puts "[$layer getName]: $near wide shapes near a hole or the die edge, no DESIGNRULEWIDTH"
    } else {
      set rule " DESIGNRULEWIDTH [format %.3f [expr {double([$layer getWidth]) / $dbu}]]"
    }
  }
  append obstructions "    LAYER [$layer getName]$rule ;\n"
  foreach box [obstruction_boxes $die_box $holes] {
    append obstructions "      RECT [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] ;\n"
  }
}
append obstructions "  END\n"

regsub {  OBS\n.*?  END\n(END cpe\n)} $text "$obstructions\\1" text
set file [open $lef w]
puts -nonewline $file $text
close $file
