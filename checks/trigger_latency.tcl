proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

proc need_number {name} {
  set value [need $name]
  if {![string is double -strict $value] || $value < 0} {
    puts "FAIL $name is not a number: $value"
    exit 1
  }
  return $value
}

proc read_text {path} {
  set channel [open [need_file $path]]
  set text [read $channel]
  close $channel
  return $text
}

# Output of a report, or FAIL on an error
proc capture {body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL $message"
    exit 1
  }
  return $text
}

# Time in the report line that ends at the pin, or FAIL
proc report_time {report pin what} {
  foreach line [split $report \n] {
    if {[string first " $pin " "$line "] < 0} {
      continue
    }
    if {[regexp {(-?[0-9]+\.[0-9]+)\s+[\^v]\s} $line -> time]} {
      return $time
    }
  }
  puts "FAIL the report has no arrival at $pin ($what)"
  exit 1
}

# SETTINGS
set edges [need TRIGGER_EDGES]
if {![string is integer -strict $edges] || $edges < 1} {
  puts "FAIL TRIGGER_EDGES is not a positive whole number: $edges"
  exit 1
}
set limit [need_number TRIGGER_LIMIT]
set spare_required [need_number TRIGGER_SPARE]

# VOTE REGISTERS IN THE RTL
# The registers that load from the vote inputs hold the last vote from edge 0 on.
set vote_rtl [read_text [need TRIGGER_VOTE_RTL]]
set stage {}
foreach {- register} [regexp -all -inline -line {^\s*(\w+)\s*<=[^;]*\mvote_\w+} $vote_rtl] {
  lappend stage $register
}
set stage [lsort -unique $stage]
set views {}
foreach {- instance} [regexp -all -inline {\mvote_rmw\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} \
  [read_text [need TRIGGER_CORE_RTL]]] {
  lappend views $instance
}
if {[llength $stage] == 0 || [llength $views] == 0} {
  puts "FAIL no vote register or read-modify-write instance found in the RTL (registers: $stage, instances: $views)"
  exit 1
}
puts "trigger start registers in the RTL: $stage in [join $views {, }]"

# LAYOUT
foreach lef [need TRIGGER_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need TRIGGER_LIBS] {
  read_liberty [need_file $lib]
}
read_def [need_file [need TRIGGER_DEF]]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "FAIL the layout has no routed wire"
  exit 1
}

# CONSTRAINTS
read_sdc [need_file [need TRIGGER_SDC]]
set_propagated_clock [all_clocks]

# These are the 5% derates that sign-off asks for, set again here so that the figure does not
# depend on the constraints keeping them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The board's 10 pF, set before the parasitics are read, because a later load is timed wrongly
# until they are read again. The first Liberty sets the unit.
set units [capture { report_units }]
if {![regexp -line {^\s*capacitance\s+1pF\s*$} $units]} {
  puts "FAIL the capacitance unit is not 1pF: $units"
  exit 1
}
set_load 10.0 [get_ports trig_req]

# PARASITICS
set spef [need_file [need TRIGGER_SPEF]]
read_spef $spef
puts "parasitics: $spef"

# Only ports, SRAM outputs, the pad nets that end at a port (the pad pin abuts its bond pad) and
# outputs that drive nothing (spare cells, the unused revision ties) may lack parasitics, so a SPEF
# of another layout fails here.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated_count]} {
  puts "FAIL the parasitic annotation report was not understood: [string range $annotation 0 200]"
  exit 1
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[$block findBTerm $name] ne "NULL"} {
    continue
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash > 0 && $inst ne "NULL"} {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      continue
    }
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1 &&
        ![llength [[$iterm getNet] getBTerms]])} {
      continue
    }
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  puts "FAIL [llength $unannotated] cell outputs have no parasitics in $spef, for example [lrange $unannotated 0 4]"
  exit 1
}

# START
# The earliest clock arrival over the vote registers of both views gives the longest latency.
set period [get_property [get_clocks clk_core] period]
set clock_pins {}
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  dict set clock_pins [get_full_name $pin] 1
}
set registers {}
foreach view $views {
  foreach register $stage {
    set pattern [format {(^|\.)%s\.%s(\[[0-9]+\])?(\$.*)?$} $view $register]
    set found 0
    foreach cell [get_cells -quiet *$view.$register*] {
      if {![regexp $pattern [get_full_name $cell]]} {
        continue
      }
      foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $clock_pins [get_full_name $pin]]} {
          lappend registers $pin
          incr found
        }
      }
    }
    if {$found == 0} {
      puts "FAIL the layout has no rising-edge clk_core register for $view.$register"
      exit 1
    }
  }
}
set v0_arrival ""
foreach pin $registers {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise > 1e20} {
    puts "FAIL [get_full_name $pin] gets no clk_core arrival"
    exit 1
  }
  # A falling arrival ahead of the rising one marks an inverted clock, whose rising arrival
  # comes from the falling source edge.
  if {$fall < $rise} {
    puts "FAIL [get_full_name $pin] sees an inverted clk_core"
    exit 1
  }
  if {$v0_arrival eq "" || $rise < $v0_arrival} {
    set v0_arrival $rise
    set v0_pin $pin
  }
}

# END
set paths [find_timing_paths -to [get_ports trig_req] -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL no constrained path ends at trig_req"
  exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
if {![string is double -strict $slack] || abs($slack) > 1e20} {
  puts "FAIL the path to trig_req is unconstrained (slack $slack)"
  exit 1
}
# A later arrival query can free the path, so everything the check needs from it is read first, and
# the pad arrival comes from the endpoint pin rather than from the path's points.
set launch_clock [get_name [get_property $path startpoint_clock]]
set start [get_property $path startpoint]
set end_pin [get_property $path endpoint]
set start_cell [get_cells -of_objects $start]
set start_name [get_full_name $start_cell]
if {$launch_clock ne "clk_core" || ![regexp {(^|\.)trig_req_q(\$.*)?$} $start_name]} {
  puts "FAIL the path to trig_req starts at $start_name on $launch_clock, not at trig_req_q on clk_core"
  exit 1
}
set launch_pin ""
foreach pin [get_pins -of_objects $start_cell] {
  if {[dict exists $clock_pins [get_full_name $pin]]} {
    set launch_pin $pin
  }
}
if {$launch_pin eq ""} {
  puts "FAIL $start_name has no clock pin on clk_core"
  exit 1
}
set launch [get_property $launch_pin arrival_max_rise]
set pad_arrival [expr {max([get_property $end_pin arrival_max_rise], [get_property $end_pin arrival_max_fall])}]
set pad_pin ""
foreach pin [get_pins -quiet -of_objects [get_nets -quiet trig_req]] {
  if {[get_property $pin direction] eq "output"} {
    set pad_pin $pin
  }
}
if {$pad_pin eq ""} {
  puts "FAIL no pad output drives trig_req"
  exit 1
}
set pad_rise [get_property $pad_pin arrival_max_rise]
set pad_fall [get_property $pad_pin arrival_max_fall]
foreach value [list $launch $pad_arrival $pad_rise $pad_fall] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    puts "FAIL an arrival on the trig_req path is missing or infinite: $launch $pad_arrival $pad_rise $pad_fall"
    exit 1
  }
}
set pad_worst [expr {max($pad_rise, $pad_fall)}]
set transition [expr {$pad_rise >= $pad_fall ? "rise" : "fall"}]
if {abs($pad_worst - $pad_arrival) > 0.001} {
  puts [format "FAIL the worst path ends at %.3f ns, the pad pin's latest arrival is %.3f ns" $pad_arrival $pad_worst]
  exit 1
}

# PATH REPORTS
# The arrivals are taken again from the printed reports, which must agree within their rounding.
set end_report [capture {
  report_checks -to [get_ports trig_req] -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 3
}]
set start_report [capture {
  report_checks -from [get_cells -of_objects $v0_pin] -path_delay min -format full_clock_expanded -digits 3
}]
puts $end_report
puts $start_report
# The multicycle path moves the reported launch to a later clk_core edge, whose time is taken off.
if {![regexp {(-?[0-9]+\.[0-9]+)\s+clock clk_core \(rise edge\)} $end_report -> edge_time]
    || abs($edge_time / $period - round($edge_time / $period)) > 1e-3} {
  puts "FAIL the trig_req report is not launched at a clk_core rising edge"
  exit 1
}
if {![regexp {(-?[0-9]+\.[0-9]+)\s+data arrival time} $end_report -> report_pad]} {
  puts "FAIL the trig_req report has no data arrival time"
  exit 1
}
set report_pad [expr {$report_pad - $edge_time}]
set report_launch [expr {[report_time $end_report [get_full_name $launch_pin] "clk_core launch"] - $edge_time}]
set report_v0 [report_time $start_report [get_full_name $v0_pin] "vote register clock"]
foreach {figure reported} [list $pad_arrival $report_pad $launch $report_launch $v0_arrival $report_v0] {
  if {abs($figure - $reported) > 0.0015} {
    puts [format "FAIL the report gives %.3f ns where the timer gives %.4f ns" $reported $figure]
    exit 1
  }
}

# TRIGGER CLOCK
# The board takes the data on trig_clk, which leaves its own register at the same clk_core edge.
if {![regexp {(-?[0-9]+\.[0-9]+)\s+clock trig_clk \(rise edge\)} $end_report -> capture_edge]
    || ![regexp {(-?[0-9]+\.[0-9]+)\s+\^ trig_clk \(out\)} $end_report -> trig_clk_arrival]} {
  puts "FAIL the trig_req report does not trace trig_clk to its port"
  exit 1
}
set trig_clk_latency [expr {$trig_clk_arrival - $capture_edge}]
foreach clock {clk_half trig_clk} {
  set clocked [all_registers -clock $clock]
  if {[llength $clocked]} {
    puts "FAULT [llength $clocked] registers are clocked by $clock, for example [get_full_name [lindex $clocked 0]]"
    exit 1
  }
}

# No cell of the flow's hold repair may stand in the fan-in of a trigger output register.
set outputs {}
foreach cell [get_cells -quiet {u_core.u_coinc.trig_req_q* u_core.u_coinc.trig_data_q*}] {
  foreach pin [get_pins -of_objects $cell] {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      lappend outputs $cell
    }
  }
}
if {[llength $outputs] != 3} {
  puts "FAIL [llength $outputs] trigger output registers found, not 3"
  exit 1
}
set hold_cells {}
foreach register $outputs {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      if {[regexp {(^|\.)hold[0-9]+$} [get_full_name $cell]]} {
        lappend hold_cells [get_full_name $cell]
      }
    }
  }
}
set hold_cells [lsort -unique $hold_cells]
if {[llength $hold_cells]} {
  puts "FAULT [llength $hold_cells] hold repair cells stand in front of the trigger output registers: [lrange $hold_cells 0 9]"
  exit 1
}
puts [format "trigger clock         trig_clk at its pad %.3f ns after its edge, no register on clk_half or trig_clk, no hold cell in front of %s" \
  $trig_clk_latency [join [lmap register $outputs {get_full_name $register}] {, }]]

# LATENCY
set cycles [expr {$edges * $period}]
set data [expr {$pad_arrival - $launch}]
set latency [expr {$cycles + $pad_arrival - $v0_arrival}]
set bar [expr {$limit - $spare_required}]
puts [format "trigger edges         %d x %.3f = %.3f ns, clk_core edges from the vote register load to the output register load" \
  $edges $period $cycles]
puts [format "trigger launch clock  %.3f ns at %s, late, from the clk_core source edge" \
  $launch [get_full_name $launch_pin]]
puts [format "trigger clock to pad  %.3f ns, late, trig_req %s into 10 pF (arrival %.3f ns)" $data $transition $pad_arrival]
puts [format "trigger vote clock    %.3f ns at %s, early, the earliest of %d vote registers" \
  $v0_arrival [get_full_name $v0_pin] [llength $registers]]
puts [format "trigger latency       %.3f ns = %.3f + %.3f + %.3f - %.3f" $latency $cycles $launch $data $v0_arrival]
puts [format "trigger limit         %.3f ns, spare %.3f ns" $limit [expr {$limit - $latency}]]
puts [format "trigger bar           %.3f ns (limit less %.3f ns of spare), margin %.3f ns" $bar $spare_required \
  [expr {$bar - $latency}]]
puts [format "trigger reports       arrival %.3f, launch %.3f, vote clock %.3f ns, as the timer" \
  $report_pad $report_launch $report_v0]

if {$latency > $bar} {
  puts [format "FAULT latency %.3f ns is over %.3f ns (%.3f ns less %.3f ns of spare)" $latency $bar $limit $spare_required]
  exit 1
}
puts [format "PASS trigger latency %.3f ns, %.3f ns of spare against %.3f ns" $latency [expr {$limit - $latency}] $limit]
