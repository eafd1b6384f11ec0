foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# MODEL
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_MODEL)
write_timing_model -library_name bluff_tst_$corner $model.raw
set input [open $model.raw]
# The writer's stamp line is dropped, since the model may be committed.
regsub {^/\* generated-by:[^\n]*\n} [read $input] "" text
close $input

# FORWARDED CLOCK
# The writer gives the trig_clk port no arc, so one from clk_core is added, with the tables of the
# trigger data outputs. Its figures are the clock's arrival at the port for each input transition of
# clk_core and each load.
proc fail {message} {
  puts "trig_clk arc: $message"
  exit 1
}

proc block_of {text start} {
  set first [string first $start $text]
  if {$first < 0} {
    fail "the model has no $start"
  }
  set last [string first "\n    \}\n" $text $first]
  if {$last < 0} {
    fail "$start has no end"
  }
  return [list $first [expr {$last + 6}]]
}

lassign [block_of $text {pin("trig_data[0]")}] first last
set data_pin [string range $text $first $last]
set templates {}
foreach {- table template} [regexp -all -inline {(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)} $data_pin] {
  if {[dict exists $templates $table] && [dict get $templates $table] ne $template} {
    fail "trig_data\[0\] takes two templates for $table"
  }
  dict set templates $table $template
}
set indexes {}
foreach table {cell_rise cell_fall rise_transition fall_transition} {
  if {![dict exists $templates $table]} {
    fail "trig_data\[0\] has no $table table"
  }
  set template [dict get $templates $table]
  if {![regexp "lu_table_template\\($template\\) \\{(\[^\}\]*)\\}" $text -> body]} {
    fail "the model has no template $template"
  }
  set variables [regexp -all -inline {variable_[12] : \w+} $body]
  set expected [expr {[string match cell_* $table] ?
    {{variable_1 : input_net_transition} {variable_2 : total_output_net_capacitance}} :
    {{variable_1 : total_output_net_capacitance}}}]
  if {$variables ne $expected} {
    fail "template $template of trig_data\[0\] $table is indexed by $variables"
  }
  set axes {}
  foreach {- axis} [regexp -all -inline {index_[12]\("([^"]*)"\)} $body] {
    lappend axes [split $axis ,]
  }
  dict set indexes $table $axes
}

# The writer leaves the constraints' derates out of its arcs, so they are taken off here too.
unset_timing_derate
set core_period [get_property [get_clocks clk_core] period]
if {abs([get_property [get_clocks clk_half] period] - 2 * $core_period) > 0.001} {
  fail "clk_half is not clk_core divided by 2"
}
if {[lmap clock [get_property [get_ports trig_clk] clocks] {get_name $clock}] ne "trig_clk"} {
  fail "the trig_clk port carries no clock"
}

# Late and early delays and slews at the port, for one point. trig_clk falls on the second clk_core
# edge, so that edge is taken off the fall arrivals.
set figures {}
proc measure {transition load} {
  global figures core_period
  if {[dict exists $figures $transition,$load]} {
    return [dict get $figures $transition,$load]
  }
  set_input_transition $transition [get_ports clk_core]
  set_load $load [get_ports trig_clk]
  set point {}
  foreach delay {max min} {
    foreach edge {rise fall} {
      set arrival [get_property [get_ports trig_clk] arrival_${delay}_$edge]
      set slew [get_property [get_ports trig_clk] slew_${delay}_$edge]
      if {![string is double -strict $arrival] || ![string is double -strict $slew] || abs($arrival) > 1e20} {
        fail "no $delay $edge arrival at $transition ns and $load pF"
      }
      if {$edge eq "fall"} {
        set arrival [expr {$arrival - $core_period}]
      }
      if {$arrival <= 0 || $slew <= 0} {
        fail "$delay $edge delay $arrival ns and slew $slew ns at $transition ns and $load pF"
      }
      dict set point $delay,$edge,delay $arrival
      dict set point $delay,$edge,slew $slew
    }
  }
  dict set figures $transition,$load $point
  return $point
}

proc number {value} {
  return [string trimright [string trimright [format %.5f $value] 0] .]
}

# One table in the writer's layout, a row for each input transition
proc table {name template rows} {
  set lines {}
  foreach row $rows {
    lappend lines "\"[join [lmap value $row {number $value}] ,]\""
  }
  return "        $name\($template\) \{\n values([join $lines ",\\\n "]);\n        \}\n"
}

# The pad's output slew hardly moves with its input, so each transition table keeps the largest
# late and the smallest early slew over the input transitions.
set transitions [lindex [dict get $indexes cell_rise] 0]
set groups ""
foreach delay {min max} {
  append groups "      timing() \{\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n"
  if {$delay eq "min"} {
    append groups "        sdf_cond : \"1'b1\";\n"
  }
  foreach edge {rise fall} {
    lassign [dict get $indexes cell_$edge] rows columns
    set values [lmap transition $rows {lmap load $columns {dict get [measure $transition $load] $delay,$edge,delay}}]
    append groups [table cell_$edge [dict get $templates cell_$edge] $values]
    set values {}
    foreach load [lindex [dict get $indexes ${edge}_transition] 0] {
      set slews [lsort -real [lmap transition $transitions {dict get [measure $transition $load] $delay,$edge,slew}]]
      lappend values [expr {$delay eq "max" ? [lindex $slews end] : [lindex $slews 0]}]
    }
    append groups [table ${edge}_transition [dict get $templates ${edge}_transition] [list $values]]
  }
  append groups "      \}\n"
}

lassign [block_of $text {pin("trig_clk")}] first last
if {[string first "timing()" [string range $text $first $last]] >= 0} {
  fail "the writer already gives trig_clk an arc"
}
set text "[string range $text 0 [expr {$last - 6}]]$groups[string range $text [expr {$last - 5}] end]"
puts "trig_clk arc from clk_core at $transitions ns and [lindex [dict get $indexes cell_rise] 1] pF"

# HEADER
set output [open $model w]
puts $output "/* Generated by make views (flow/views/timing_model.tcl) from the final database, $::env(VIEW_SDC)"
puts $output "   and the $corner parasitics, with propagated clocks. The clk_core to trig_clk arc is added by the"
puts $output "   same script from the clock's arrival at the port and, as every other arc, leaves the derates out."
puts $output "   Do not edit. */"
puts -nonewline $output $text
close $output
file delete $model.raw
