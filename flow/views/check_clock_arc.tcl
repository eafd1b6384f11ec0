proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# FULL DESIGN
set path [need ARC_FIGURES]
if {![file exists $path]} {
  fail "missing input $path"
}
set input [open $path]
set design {}
foreach line [split [string trim [read $input]] \n] {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    fail "unparsed line in $path: $line"
  }
  dict set design {*}$line
}
close $input
foreach name {transition period max_rise max_fall min_rise min_fall} {
  if {![dict exists $design $name]} {
    fail "$path has no $name"
  }
}
set load [need ARC_LOAD]
set tolerance [need ARC_TOLERANCE]

# MODEL
set model [need ARC_MODEL]
if {![file exists $model]} {
  fail "missing input $model"
}
read_liberty $model
if {[llength [get_lib_cells -quiet */bluff_tst]] != 1} {
  fail "$model has no cell bluff_tst"
}
set probe [open [need ARC_PROBE] w]
puts $probe "module arc_probe (clk_core, trig_clk);"
puts $probe "  input clk_core;"
puts $probe "  output trig_clk;"
puts $probe "  bluff_tst u_chip (.clk_core(clk_core), .trig_clk(trig_clk));"
puts $probe "endmodule"
close $probe
read_verilog $::env(ARC_PROBE)
link_design arc_probe

create_clock -name clk_core -period [dict get $design period] [get_ports clk_core]
set_input_transition [dict get $design transition] [get_ports clk_core]
# With ideal clocks the timer takes the model's clock insertion off its arcs.
set_propagated_clock [all_clocks]
set_load $load [get_ports trig_clk]

# COMPARISON
# The writer gives each output an early and a late arc.
set arcs [llength [get_timing_edges -from [get_pins u_chip/clk_core] -to [get_pins u_chip/trig_clk]]]
if {$arcs != 2} {
  puts "FAULT the model has $arcs arcs from clk_core to trig_clk, not an early and a late one"
  puts "FAIL no trig_clk arc to compare"
  exit 1
}
# The timer crashes on a pin arrival asked before any path search, so the paths are reported first.
report_checks -to [get_ports trig_clk] -unconstrained -path_delay min_max -fields {slew cap} -digits 4
puts [format "arc at %s pF and %.3f ns, tolerance %s ns, model %s" $load [dict get $design transition] $tolerance $model]
set faults 0
foreach {delay name} {max late min early} {
  foreach edge {rise fall} {
    set arrival [get_property [get_pins u_chip/trig_clk] arrival_${delay}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      fail "no $name $edge arrival at trig_clk: $arrival"
    }
    set expected [dict get $design ${delay}_$edge]
    set difference [expr {$arrival - $expected}]
    puts [format "arc %s %s model %.4f ns, design %.4f ns, difference %+.4f ns" $name $edge $arrival $expected $difference]
    if {abs($difference) > $tolerance} {
      puts [format "FAULT %s %s arc is %+.4f ns off the design, over %s ns" $name $edge $difference $tolerance]
      incr faults
    }
  }
}
if {$faults} {
  puts "FAIL $faults of 4 trig_clk figures"
  exit 1
}
puts "PASS trig_clk arc within $tolerance ns of the design"
