# Output by output comparison of the cut netlists gold and gate
yosys -import

set result_file $::env(ECO1_CUTS).txt
file delete -force $result_file

read_liberty -wb -ignore_miss_func -ignore_buses {*}$::env(LIB_FILES)
read_verilog $::env(ECO1_CUTS).v
hierarchy -check
flatten -wb
design -save cuts

equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
set status [tee -q -s result.string equiv_status]
if {![regexp {Found (\d+) \$equiv cells} $status -> compared] ||
    ![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
  error "equiv_status gave no counts:\n$status"
}
set differing [regexp -all -inline {Unproven \$equiv \S+: \\(o\d+)_gold} $status]
if {[llength $differing] != 2 * $unproven} {
  error "equiv_status lists [expr {[llength $differing] / 2}] of $unproven unproven outputs"
}

# equiv_simple searches the whole input cone, so an unproven output should
# have a counterexample. sat finds one for each, or the output is undecided.
design -load cuts
miter -equiv -make_outputs -flatten gold gate miter
hierarchy -top miter
set lines [list "compared $compared" "proven $proven"]
foreach {match output} $differing {
  select -set cone miter/w:gold_$output miter/w:gate_$output %u %ci*
  set answer [tee -q -s result.string sat -timeout 120 -prove gold_$output gate_$output @cone]
  if {[string match "*model found: FAIL!*" $answer]} {
    lappend lines "differs $output"
  } else {
    lappend lines "undecided $output"
  }
}

set handle [open $result_file w]
puts $handle [join $lines "\n"]
close $handle
