# Hand-off views for chip integration: standalone constraints resolved from the project SDC
# on the final layout, and the header paths of the views that make views copies

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting HANDOFF_STEP]
set prefixes {copy "HANDOFF VIEW" headers "VIEW HEADERS"}
set prefix [expr {[dict exists $prefixes $step] ? [dict get $prefixes $step] : "HANDOFF SDC"}]

proc stop {message} {
  puts "$::prefix FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
if {$step in {measure write check}} {
  set level [setting HANDOFF_LEVEL]
  set mode [setting HANDOFF_MODE]
  set source_sdc [setting HANDOFF_SOURCE]
  set output [setting HANDOFF_OUTPUT]
  foreach {name value} [list HANDOFF_LEVEL $level HANDOFF_MODE $mode HANDOFF_OUTPUT $output] {
    if {$value eq ""} {
      stop "$name is not set"
    }
  }
}

set corner [setting HANDOFF_CORNER slow]
set processes {slow SS typical TT fast FF}

# Paths in headers
# The build folder prints as build/, files of the checkout relative to its root, and
# the kit as $FLOW_HOME, so that no view carries the folders of the machine that
# wrote it. A kit path inside another one (sign-off's copies of kit Liberty files
# under build/signoff/LEVEL/liberty) keeps its slash: liberty/$FLOW_HOME/... names
# the same file.
proc shorten {text} {
  set pairs {}
  foreach folder [setting HANDOFF_BUILD_PATHS [file join $::root build]] {
    lappend pairs [list [string trimright $folder /]/ build/]
  }
  foreach folder [concat [setting HANDOFF_ROOTS] [list $::root]] {
    lappend pairs [list [string trimright $folder /]/ ""]
  }
  set kits {}
  if {[info exists ::env(FLOW_HOME)]} {
    foreach folder [list $::env(FLOW_HOME) [file normalize $::env(FLOW_HOME)]] {
      set folder [string trimright $folder /]
      lappend pairs [list $folder/ {$FLOW_HOME/}]
      lappend kits $folder
    }
  }

  foreach kit [lsort -unique $kits] {
    regsub -all {[][\\.*+?^$(){}|]} $kit {\\&} pattern
    regsub -all "(\[^\\s\"'(=\])$pattern/" $text {\1/$FLOW_HOME/} text
  }
  set map {}
  foreach pair [lsort -decreasing -command longer [lsort -unique $pairs]] {
    lappend map {*}$pair
  }
  return [string map $map $text]
}

proc longer {first second} {
  expr {[string length [lindex $first 0]] - [string length [lindex $second 0]]}
}

proc shown {path} {
  shorten [file join [pwd] $path]
}

# Standard cells of every threshold voltage that the database uses, the macros' views
# and the parasitics, all for one corner. A kit file of which sign-off keeps its own
# copy under HANDOFF_LIBERTY (the same path below that folder) is read from there, so
# that the sessions time the layout as sign-off does.
proc load_layout {database corner spef tile_views} {
  set prepared [setting HANDOFF_LIBERTY]
  if {$prepared ne "" && ![file isdirectory $prepared]} {
    stop "no Liberty folder of sign-off at $prepared; set HANDOFF_LIBERTY empty to time with the kit's files alone"
  }
  if {![dict exists $::processes $corner]} {
    stop "unknown corner '$corner'"
  }
  set process [dict get $::processes $corner]
  foreach path [list $database $spef] {
    if {$path ne "" && ![file readable $path]} {
      stop "$path does not exist"
    }
  }
  suppress_message STA 1212
  read_db $database

  set flavors {}
  set macros {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
        dict set flavors [dict get {SL SLVT L LVT R RVT} $flavor] 1
      } elseif {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set ::kit $lib_dir
  set libraries {}
  foreach vt [dict keys $flavors] {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
        SEQ_${vt}_${process}_nldm_220123.lib] {
      set library $lib_dir/asap7sc7p5t_$name
      if {$prepared ne "" && [file readable $prepared[file normalize $library]]} {
        set library $prepared[file normalize $library]
      }
      lappend libraries $library
    }
  }

  # A macro takes its own corner's view where the project wrote one, else the kit's
  # single view (the SRAM has a typical one only)
  foreach macro $macros {
    set view [lindex [glob -nocomplain $tile_views/${macro}_$corner.lib $lib_dir/$macro.lib] 0]
    if {$view eq ""} {
      stop "no Liberty view of macro $macro for the $corner corner"
    }
    lappend libraries $view
  }
  foreach library $libraries {
    if {![file readable $library]} {
      stop "$library does not exist"
    }
    read_liberty $library
  }

  # Any warning while reading the SPEF means that it was extracted from another layout
  if {$spef ne ""} {
    utl::teeStringBegin
    read_spef $spef
    set said [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) [^\n]*} $said line]} {
      stop "$spef does not fit $database: $line"
    }
  }
  return $libraries
}

# The project SDC as sign-off reads it, once the clock tree stands
proc read_project_sdc {sdc mode} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Measure (openroad)
# The register that at_mean_arrival picks for each clock at this corner, with its
# latest and earliest clock arrival (rising edge)
proc measure {} {
  global level mode source_sdc output corner
  set database [setting HANDOFF_ODB]
  set spef [setting HANDOFF_SPEF]
  if {$spef eq ""} {
    stop "no parasitics for $level at the $corner corner (HANDOFF_SPEF)"
  }
  set libraries [load_layout $database $corner $spef [setting HANDOFF_TILE_VIEWS]]
  read_project_sdc $source_sdc $mode

  set lines {}
  lappend lines [list dict set measured $corner database [file join [pwd] $database]]
  lappend lines [list dict set measured $corner spef [file join [pwd] $spef]]
  lappend lines [list dict set measured $corner libraries $libraries]
  lappend lines [list dict set measured $corner kit $::kit]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set name [sta::get_name $clock]
    if {[catch {at_mean_arrival $name} words] || [llength $words] != 4} {
      lappend lines [list dict set measured $corner clocks $name error $words]
      continue
    }
    set pin [lindex $words 3]
    lappend lines [list dict set measured $corner clocks $name [list pin [get_full_name $pin] \
      late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]]]
    puts "HANDOFF SDC $level $mode $corner: $name from [get_full_name $pin],\
      [get_property $pin arrival_max_rise] ps late, [get_property $pin arrival_min_rise] ps early"
  }
  set file [open $output w]
  puts $file [join $lines \n]
  close $file
}

# Write (tclsh)
# The project SDC runs in a child interpreter. Object queries return tokens that are
# printed back as queries, at_mean_arrival returns a marker, and every other command
# that the interpreter lacks is recorded as a constraint. Each top-level command is
# replaced by the constraints that it recorded, and comments stay where they are.
# An if takes the branch that its condition picks with SIGNOFF_MODE set.
set object_mark \x01object
set mean_mark \x01mean

proc is_object {value} {
  expr {[string is list $value] && [llength $value] == 3 && [lindex $value 0] eq $::object_mark}
}

proc is_mean {value} {
  expr {[string is list $value] && [llength $value] == 2 && [lindex $value 0] eq $::mean_mark}
}

# The object tokens that a value holds, or none where it is a plain word
proc objects_in {value} {
  if {[is_object $value]} {
    return [list $value]
  }
  if {![string is list $value] || [llength $value] == 0} {
    return {}
  }
  foreach item $value {
    if {![is_object $item]} {
      return {}
    }
  }
  return $value
}

proc pattern_text {patterns} {
  if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_./*]+$} [lindex $patterns 0]]} {
    return [lindex $patterns 0]
  }
  foreach pattern $patterns {
    if {[regexp {[\s{}\\"]} $pattern]} {
      return [list $patterns]
    }
  }
  return "{[join $patterns]}"
}

# Queries of one kind and options are merged into one, in the order they came
proc objects_text {objects} {
  set groups {}
  foreach object $objects {
    lassign $object mark command arguments
    if {[string match get_* $command] && [llength $arguments] > 0} {
      set key [list $command [lrange $arguments 0 end-1]]
      foreach pattern [lindex $arguments end] {
        if {![dict exists $groups $key] || $pattern ni [dict get $groups $key]} {
          dict lappend groups $key $pattern
        }
      }
    } else {
      dict set groups [list $command $arguments] {}
    }
  }
  set texts {}
  dict for {key patterns} $groups {
    lassign $key command options
    set text [join [concat [list $command] [lmap option $options {list $option}]]]
    if {[llength $patterns]} {
      append text " [pattern_text $patterns]"
    }
    lappend texts "\[$text\]"
  }
  if {[llength $texts] == 1} {
    return [lindex $texts 0]
  }
  return "\[concat [join $texts]\]"
}

proc argument_text {value} {
  set objects [objects_in $value]
  if {[llength $objects]} {
    return [objects_text $objects]
  }
  if {[string first $::mean_mark $value] >= 0} {
    error "at_mean_arrival is used outside a port delay's -reference_pin"
  }
  return [list $value]
}

# OpenSTA counts a -max port delay from the reference pin's latest clock arrival and a
# -min one from its earliest
proc arrival {clock side} {
  if {![dict exists $::measured $::corner clocks $clock]} {
    error "no arrival of clock $clock was measured at the $::corner corner"
  }
  set found [dict get $::measured $::corner clocks $clock]
  if {[dict exists $found error]} {
    error "at_mean_arrival $clock failed at the $::corner corner: [dict get $found error]"
  }
  return [dict get $found [expr {$side eq "max" ? "late" : "early"}]]
}

# A port delay against the mean arrival becomes one against the clock port, once for
# -max and once for -min where it named neither
proc resolve_delay {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0 || ![is_mean [lindex $arguments $at+1]]} {
    return [list [list $command {*}$arguments]]
  }
  set clock [lindex $arguments $at+1 1]
  set arguments [lreplace $arguments $at $at+1]
  if {"-clock_fall" in $arguments} {
    error "$command -clock_fall against at_mean_arrival, which measures rising edges"
  }
  set delay_at -1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      set delay_at $index
      break
    }
  }
  if {$delay_at < 0} {
    error "$command without a delay value"
  }
  set sides [lmap side {max min} {expr {"-$side" in $arguments ? $side : [continue]}}]
  set added [expr {[llength $sides] == 0}]
  if {$added} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set resolved {}
  foreach side $sides {
    set value [expr {[lindex $arguments $delay_at] + $sign * [arrival $clock $side]}]
    set words [lreplace $arguments $delay_at $delay_at [format %.3f $value]]
    if {$added} {
      set words [linsert $words $delay_at -$side]
    }
    lappend resolved [list $command {*}$words]
  }
  return $resolved
}

proc record {command args} {
  switch -glob -- $command {
    get_* - all_* {
      return [list $::object_mark $command $args]
    }
    at_mean_arrival {
      # With the tree built, at_mean_arrival propagates every clock
      if {!$::propagated} {
        lappend ::records [list set_propagated_clock [list $::object_mark all_clocks {}]]
        set ::propagated 1
      }
      return [list -clock [lindex $args 0] -reference_pin [list $::mean_mark [lindex $args 0]]]
    }
    mean_clock_arrival {
      error "mean_clock_arrival gives no reference pin to resolve"
    }
    default {
      lappend ::records [list $command {*}$args]
      return ""
    }
  }
}

proc sourced {path} {
  if {[file normalize $path] ne "/opt/signoff/sdc.tcl"} {
    error "the SDC sources $path, which the hand-off file cannot hold"
  }
}

proc emit {line} {
  lappend ::lines $line
}

proc dedent {text} {
  regsub {^[ \t]*\n} $text "" text
  regsub {\n[ \t]*$} $text "" text
  set margin ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    regexp {^\s*} $line indent
    if {$margin eq "" || [string length $indent] < [string length $margin]} {
      set margin $indent
    }
  }
  return [join [lmap line [split $text \n] {
    expr {[string first $margin $line] == 0 ? [string range $line [string length $margin] end] : [string trim $line]}
  }] \n]
}

proc take_branch {words} {
  set words [lrange $words 1 end]
  while {[llength $words]} {
    set words [lassign $words condition]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set words [lassign $words body]
    if {[$::sandbox eval [list expr $condition]]} {
      walk [dedent $body]
      return
    }
    set words [lassign $words next]
    switch -- $next {
      elseif { continue }
      else { walk [dedent [lindex $words 0]]; return }
      "" { return }
      default { error "unreadable if at '$next'" }
    }
  }
}

proc statement {chunk} {
  regexp {^\s*(\S+)} $chunk -> name
  if {$name eq "if"} {
    take_branch $chunk
    return
  }
  if {[regexp {;\s*#} $chunk]} {
    error "a comment after a command would be lost: [string trim $chunk]"
  }

  # Comments inside a loop are kept ahead of what it expands to
  if {$name in {for foreach while}} {
    foreach line [lrange [split $chunk \n] 1 end] {
      if {[string index [string trim $line] 0] eq "#"} {
        emit [string trim $line]
      }
    }
  }
  set ::records {}
  $::sandbox eval $chunk
  foreach record $::records {
    set arguments [lassign $record command]
    if {$command in {set_input_delay set_output_delay}} {
      set constraints [resolve_delay $command $arguments]
    } else {
      set constraints [list $record]
    }
    foreach constraint $constraints {
      set arguments [lassign $constraint command]
      emit [join [concat [list $command] [lmap argument $arguments {argument_text $argument}]]]
    }
  }
}

proc walk {text} {
  set chunk ""
  foreach line [split $text \n] {
    if {$chunk eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        emit ""
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        emit $line
        continue
      }
    }
    append chunk $line \n
    if {[info complete $chunk]} {
      statement $chunk
      set chunk ""
    }
  }
  if {[string trim $chunk] ne ""} {
    error "incomplete command at the end: [string trim $chunk]"
  }
}

proc write_view {} {
  global level mode source_sdc output measured
  set measured {}
  foreach file [setting HANDOFF_ARRIVALS] {
    if {![file readable $file]} {
      stop "$file does not exist; run the measure step first"
    }
    source $file
  }
  foreach corner {slow typical fast} {
    if {![dict exists $measured $corner]} {
      stop "no arrivals measured at the $corner corner"
    }
  }
  if {![file readable $source_sdc]} {
    stop "$source_sdc does not exist"
  }
  set file [open $source_sdc]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {env\((\w+)\)} $text] {
    if {$name ne "SIGNOFF_MODE"} {
      stop "[shown $source_sdc] switches on env($name), which the hand-off file cannot resolve"
    }
  }

  foreach name [array names ::env SIGNOFF_*] {
    unset ::env($name)
  }
  set ::env(SIGNOFF_MODE) $mode
  set ::sandbox [interp create]
  $::sandbox eval {rename source {}; rename unknown {}}
  interp alias $::sandbox unknown {} record
  interp alias $::sandbox source {} sourced
  set ::lines {}
  set ::propagated 0
  if {[catch {walk $text} message]} {
    stop "[shown $source_sdc]: $message"
  }
  interp delete $::sandbox

  # One blank line between groups, none at either end
  set body {}
  foreach line $::lines {
    if {$line eq "" && ([llength $body] == 0 || [lindex $body end] eq "")} {
      continue
    }
    lappend body $line
  }
  while {[llength $body] && [lindex $body end] eq ""} {
    set body [lrange $body 0 end-1]
  }

  # Header
  set rows {}
  foreach clock [lsort [dict keys [dict get $measured slow clocks]]] {
    foreach row_corner {slow typical fast} {
      set found [dict get $measured $row_corner clocks $clock]
      if {![dict exists $found error]} {
        lappend rows [format "#   %-6s %-6s %9.3f %9.3f  %s" $clock $row_corner [dict get $found late] \
          [dict get $found early] [dict get $found pin]]
      }
    }
  }
  set databases [lsort -unique [lmap row_corner {slow typical fast} {dict get $measured $row_corner database}]]
  set view ${level}_$mode
  set sources {}
  set copies 0
  foreach {row_corner process} {slow SS typical TT fast FF} {
    lappend sources [format "#   %-8s ASAP7 %s libraries, %s" $row_corner $process [shown [dict get $measured $row_corner spef]]]
    foreach library [dict get $measured $row_corner libraries] {
      if {[file dirname $library] ne [dict get $measured $row_corner kit]
          || ![string match asap7sc7p5t_* [file tail $library]]} {
        lappend sources "#          [shown $library]"
        incr copies [string match */signoff/* $library]
      }
    }
  }
  if {$copies} {
    lappend sources "#" \
      "# The SEQ files are sign-off's copies, which drop the enable condition on the clock" \
      "# gates' falling clock arc. With the kit's own files OpenSTA leaves the registers" \
      "# behind the gates unconstrained in shift mode, where scan_en is held at 1."
  }
  set release [setting HANDOFF_RELEASE]
  set header [list \
    "# $level constraints[expr {$release ne "" ? " of release $release" : ""}], $mode mode, $::corner corner,\
      standalone for chip integration" \
    "#" \
    "# Generated by scripts/handoff_sdc.tcl (make handoff-sdc) from [shown $source_sdc]." \
    "# Edit the source and regenerate, not this file." \
    "#" \
    "# The source is read as sign-off reads it, with SIGNOFF_MODE=$mode, so every switch on" \
    "# that variable takes its sign-off side. Its port delays count from the mean clock" \
    "# arrival at the registers: at_mean_arrival, from the sign-off command's SDC" \
    "# procedures, names the register clock pin nearest that mean as -reference_pin. Here" \
    "# they count from the clock port instead. The reference pin's latest clock arrival is" \
    "# added to each -max input delay and taken from each -max output delay, its earliest" \
    "# likewise for -min, and the clocks are propagated, as at_mean_arrival leaves them." \
    "#" \
    "# The arrivals (ps) were timed in OpenROAD with the source's own constraints and" \
    "# derates on [join [lmap database $databases {shown $database}] {, }]:" \
    {*}$sources \
    "#" \
    "#   clock  corner      late     early  reference pin" \
    {*}$rows \
    "#" \
    "# The arrivals differ by corner, so each corner has its own file, and the three differ" \
    "# in port delays alone: $view.sdc for slow, where setup and hold are signed off," \
    "# ${view}_typical.sdc for typical, and ${view}_fast.sdc for fast, where hold is" \
    "# signed off. This is the $::corner one." \
  ]

  set file [open $output w]
  puts $file [join [concat $header [list ""] $body] \n]
  close $file
  puts "HANDOFF SDC $level $mode $::corner: wrote [shown $output]"
}

# Check (openroad)
# A session with the project SDC keeps its figures for the session with the hand-off
# file that follows, at the same corner.
proc setup_report {} {
  set text ""
  foreach flag {-no_clock -unconstrained_endpoints} {
    utl::teeStringBegin
    check_setup -verbose $flag
    set said [utl::teeStringEnd]
    set found {}
    foreach line [split $said \n] {
      if {[regexp {^  (\S.*)$} $line -> name]} {
        lappend found [string trim $name]
      }
    }
    dict set text $flag $found
  }
  return $text
}

proc worst_path {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The header, no Tcl left over, and a comment in the group of every exception
proc text_faults {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set faults {}
  if {![string match "# *\n#\n# Generated by scripts/handoff_sdc.tcl*" $text]} {
    lappend faults "no generated-file header"
  }
  foreach group [split [regsub -all {\n[ \t]*\n} $text \x02] \x02] {
    set commented 0
    foreach line [split $group \n] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[string index $line 0] eq "#"} {
        set commented 1
        continue
      }
      set name [lindex [split $line] 0]
      if {$name in {source if else for foreach while set proc}} {
        lappend faults "Tcl left in the file: $line"
      }
      if {[regexp {env\(|at_mean_arrival|-reference_pin} $line]} {
        lappend faults "unresolved: $line"
      }
      if {!$commented && $name in {set_false_path set_multicycle_path set_max_delay set_min_delay
          set_case_analysis set_disable_timing set_clock_groups}} {
        lappend faults "exception without a comment above it: $line"
      }
    }
  }
  return $faults
}

proc check {} {
  global level mode output corner
  set role [setting HANDOFF_ROLE]
  set sdc [setting HANDOFF_SDC]
  set database [setting HANDOFF_ODB]
  set spef [setting HANDOFF_SPEF]
  if {![file readable $sdc]} {
    stop "$sdc does not exist"
  }
  load_layout $database $corner $spef [setting HANDOFF_TILE_VIEWS]
  if {$spef eq ""} {
    puts "HANDOFF SDC NOTE: no SPEF, so wires are timed without parasitics"
  }

  utl::teeStringBegin
  if {$role eq "reference"} {
    read_project_sdc $sdc $mode
  } else {
    if {[info exists ::env(SIGNOFF_MODE)]} {
      unset ::env(SIGNOFF_MODE)
    }
    read_sdc $sdc
  }
  set said [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) .*$} $said]

  set figures [dict create \
    warnings $warnings \
    setup [worst_slack -max] \
    setup_from_inputs [worst_path max -from [all_inputs]] \
    setup_to_outputs [worst_path max -to [all_outputs]] \
    hold [worst_slack -min] \
    hold_from_inputs [worst_path min -from [all_inputs]] \
    hold_to_outputs [worst_path min -to [all_outputs]] \
    check_setup [setup_report]]
  set keys {setup setup_from_inputs setup_to_outputs hold hold_from_inputs hold_to_outputs}
  foreach key $keys {
    puts "HANDOFF SDC $level $mode $corner $role: $key [dict get $figures $key]"
  }

  if {$role eq "reference"} {
    set file [open $output w]
    puts $file [list set reference $figures]
    close $file
    return
  }

  set reference_file [setting HANDOFF_REFERENCE]
  if {![file readable $reference_file]} {
    stop "no figures of the project SDC ($reference_file)"
  }
  source $reference_file
  set faults [text_faults $sdc]
  foreach warning $warnings {
    lappend faults "warning while reading: [string trim $warning]"
  }
  foreach {flag label} {-no_clock "register clock pins without a clock" -unconstrained_endpoints "unconstrained endpoints"} {
    set own [dict get $figures check_setup $flag]
    set shared [dict get $reference check_setup $flag]
    set new [lmap name $own {expr {$name in $shared ? [continue] : $name}}]
    if {[llength $new]} {
      lappend faults "[llength $new] $label that the project SDC does not have: [lrange $new 0 9]"
    }
    if {[llength $own] > [llength $new]} {
      puts "HANDOFF SDC NOTE: check_setup finds [expr {[llength $own] - [llength $new]}] $label under the\
        project SDC too, for example [lindex $own 0]"
    }
  }
  foreach key $keys {
    set own [dict get $figures $key]
    set theirs [dict get $reference $key]
    if {($own eq "") != ($theirs eq "")} {
      lappend faults "$key: paths under one SDC only ('$own' against '$theirs')"
    } elseif {$own ne "" && abs($own - $theirs) > 1.0} {
      lappend faults "$key slack [format %.3f $own] ps against [format %.3f $theirs] ps with the project SDC"
    }
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "HANDOFF SDC FAIL $level $mode $corner: $fault"
    }
    exit 1
  }
  puts "HANDOFF SDC PASS $level $mode $corner: [shown $sdc], worst setup [format %.3f [dict get $figures setup]] ps\
    and hold [format %.3f [dict get $figures hold]] ps, as with the project SDC"
}

# Views (tclsh)
# The name of a view gives its kind, and the kind where its header ends
proc view_kind {path} {
  foreach {pattern kind} {*.lib lib *.v verilog *.lef lef *.sdc sdc *.spef spef *.gds gds} {
    if {[string match $pattern [file tail $path]]} {
      return $kind
    }
  }
  return ""
}

# Liberty files and netlists open with /* */ or // comments, LEF and SDC files with
# # comments, and a SPEF header runs to its *L_UNIT line
proc in_header {kind line} {
  global header_state
  set trimmed [string trim $line]
  switch $kind {
    lef - sdc {
      return [expr {$trimmed eq "" || [string index $trimmed 0] eq "#"}]
    }
    lib - verilog {
      if {$header_state eq "comment"} {
        if {[string first */ $trimmed] >= 0} {
          set header_state ""
        }
        return 1
      }
      if {$trimmed eq "" || [string match //* $trimmed]} {
        return 1
      }
      if {[string match {/\**} $trimmed]} {
        if {[string first */ $trimmed 2] < 0} {
          set header_state comment
        }
        return 1
      }
      return 0
    }
    spef {
      if {$header_state eq "ended"} {
        return 0
      }
      if {[string match {\*L_UNIT*} $trimmed]} {
        set header_state ended
      }
      return 1
    }
  }
  error "no header rule for $kind files"
}

# A header longer than this has lost its end
set header_limit 500

proc text_header {path kind} {
  set ::header_state ""
  set channel [open $path rb]
  set lines {}
  while {[gets $channel line] >= 0 && [in_header $kind $line]} {
    lappend lines $line
    if {[llength $lines] > $::header_limit} {
      close $channel
      error "the header does not end within $::header_limit lines"
    }
  }
  close $channel
  if {$kind eq "spef" && $::header_state ne "ended"} {
    error "no SPEF header that ends with *L_UNIT"
  }
  return $lines
}

# The strings of a GDSII stream ahead of its first structure (library name, reference
# libraries, fonts and attribute table)
proc gds_header {path} {
  set channel [open $path rb]
  set strings {}
  set records 0
  while 1 {
    set head [read $channel 4]
    if {[string length $head] < 4 || ![binary scan $head Sucucu length type data] || $length < 4
        || ($records == 0 && $type != 0)} {
      close $channel
      error "not a GDSII stream, or it ends before its first structure (record $records)"
    }
    set body [read $channel [expr {$length - 4}]]
    if {$type == 4 || $type == 5} {
      break
    }
    if {$data == 6} {
      lappend strings [string trimright $body \0]
    }
    if {[incr records] > $::header_limit} {
      close $channel
      error "no structure within $::header_limit records"
    }
  }
  close $channel
  return $strings
}

proc header_of {path} {
  set kind [view_kind $path]
  if {$kind eq ""} {
    error "no header rule for this kind of file"
  }
  if {$kind eq "gds"} {
    return [gds_header $path]
  }
  return [text_header $path $kind]
}

# Copy (tclsh)
# Each pair of arguments is a source and its view. Every source is checked before
# the first copy, so that a missing one leaves the folder as it was. The header of a
# text view is copied through shorten and the rest as it is. A GDS stream is copied
# whole, its header being checked alone.
proc copy_view {from to} {
  set kind [view_kind $to]
  file delete $to
  if {$kind eq "gds"} {
    file copy $from $to
    return 0
  }
  set ::header_state ""
  set input [open $from rb]
  set output [open $to wb]
  set lines 0
  set shortened 0
  while {[gets $input line] >= 0} {
    if {![in_header $kind $line]} {
      puts $output $line
      break
    }
    set short [shorten $line]
    incr shortened [expr {$short ne $line}]
    puts $output $short
    if {[incr lines] > $::header_limit} {
      close $input
      close $output
      error "the header of $from does not end within $::header_limit lines"
    }
  }
  fcopy $input $output
  close $input
  close $output
  return $shortened
}

proc copy_views {pairs} {
  if {[llength $pairs] == 0 || [llength $pairs] % 2} {
    stop "give each source with its view, not '$pairs'"
  }
  foreach {from to} $pairs {
    if {![file isfile $from] || [file size $from] == 0} {
      stop "no [shown $from] for [file tail $to]"
    }
    if {[view_kind $to] eq ""} {
      stop "no header rule for [file tail $to]"
    }
  }
  foreach {from to} $pairs {
    file mkdir [file dirname $to]
    set shortened [copy_view $from $to]
    puts "$::prefix [file tail $to]: from [shown $from], $shortened header lines shortened"
  }
  puts "$::prefix PASS: [expr {[llength $pairs] / 2}] views in [shown [file dirname $to]]"
}

# Headers (tclsh)
# Every file in the folder, against the absolute paths in HANDOFF_ABSOLUTE
proc check_headers {folder} {
  set patterns [setting HANDOFF_ABSOLUTE]
  if {[llength $patterns] == 0} {
    stop "no absolute paths to look for (HANDOFF_ABSOLUTE)"
  }
  if {![file isdirectory $folder]} {
    stop "no views folder $folder"
  }
  set files [lsort [glob -nocomplain -directory $folder -- *]]
  if {[llength $files] == 0} {
    stop "no views in [shown $folder]"
  }
  set faults 0
  foreach file $files {
    set name [file tail $file]
    if {![file isfile $file]} {
      puts "$::prefix FAIL $name: not a file"
      incr faults
      continue
    }
    if {[catch {header_of $file} lines]} {
      puts "$::prefix FAIL $name: $lines"
      incr faults
      continue
    }
    set number 0
    set found 0
    foreach line $lines {
      incr number
      foreach pattern $patterns {
        if {[string first $pattern $line] >= 0} {
          puts "$::prefix FAIL $name:$number: [string trim $line]"
          incr found
          break
        }
      }
    }
    if {$found == 0} {
      puts "$::prefix $name: [llength $lines] header lines, no absolute path"
    }
    incr faults $found
  }
  if {$faults} {
    puts "$::prefix FAIL: $faults faults in [llength $files] views in [shown $folder]"
    exit 1
  }
  puts "$::prefix PASS: [llength $files] views in [shown $folder]"
}

if {[catch {
  switch $step {
    measure { measure }
    write { write_view }
    check { check }
    copy { copy_views $::argv }
    headers { check_headers [lindex $::argv 0] }
    default { stop "HANDOFF_STEP is '$step', not measure, write, check, copy or headers" }
  }
} message]} {
  stop $message
}
