proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Hierarchy of a register or port, the name up to its last dot.
proc unit_of {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set cut [string last . $name]
  return [expr {$cut < 0 ? "top" : [string range $name 0 [expr {$cut - 1}]]}]
}

# Cell and net delay of the data path after the launch pin (clock to output is left out, since
# the arrival of a clock pin is not that of the path's own edge with ideal clocks). Every increment
# into an input pin, or into an output port, is net delay; the rest is cell delay.
proc breakdown {path} {
  set points [get_property $path points]
  set previous [get_property [lindex $points 0] arrival]
  set cell 0.0
  set net 0.0
  set depth 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    if {[get_property $pin direction] eq "input" || [llength [get_ports -quiet [get_full_name $pin]]]} {
      set net [expr {$net + $step}]
    } else {
      set cell [expr {$cell + $step}]
      incr depth
    }
    set previous $arrival
  }
  return [list $depth $cell $net [expr {$cell + $net}]]
}

# Worst paths from the cells of one pattern list to those of another; * leaves that side open.
proc class_paths {from to count} {
  set arguments {}
  foreach {option patterns} [list -from $from -to $to] {
    if {$patterns ne "*"} {
      set cells [get_cells -quiet $patterns]
      if {![llength $cells]} {
        error "no cells match $patterns"
      }
      lappend arguments $option $cells
    }
  }
  return [find_timing_paths -path_delay max {*}$arguments -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
}

proc write_line {text} {
  set out [open $::report a]
  puts $out $text
  close $out
}

# One summary line of a class's worst path, and its pins for the session with ideal wires.
proc summarize {name path list} {
  lassign [breakdown $path] depth cell net total
  write_line [format "class %s slack %.3f depth %d cell %.3f net %.3f data %.3f net_share %.0f%% from %s to %s" \
    $name [get_property $path slack] $depth $cell $net $total [expr {$total > 0 ? 100.0 * $net / $total : 0.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  puts $list [concat $name $pins]
}

# SESSION
set stage [need CLASS_STAGE]
set wires [need CLASS_WIRES]
set report [need CLASS_REPORT]
set path_list [need CLASS_PATH_LIST]
foreach library [need CLASS_LIBS] {
  read_liberty $library
}
read_db [need CLASS_ODB]
set tree [expr {$stage eq "routed"}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc [need CLASS_SDC]
if {$tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Without parasitics every net is an ideal wire, and loads are the pins alone.
if {$wires eq "extracted"} {
  read_spef [need CLASS_SPEF]
} elseif {$wires eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} elseif {$wires ne "ideal"} {
  error "CLASS_WIRES = $wires: extracted, placement or ideal"
}

set out [open $report w]
puts $out "stage $stage"
puts $out "wires $wires"
puts $out "database $::env(CLASS_ODB)"
puts $out "constraints $::env(CLASS_SDC) CORE_PERIOD_NS=$::env(CORE_PERIOD_NS)"
if {$wires eq "extracted"} {
  puts $out "parasitics $::env(CLASS_SPEF)"
}
foreach library $::env(CLASS_LIBS) {
  puts $out "liberty $library"
}
puts $out "clocks [expr {$tree ? "propagated" : "ideal"}]"
puts $out ""
close $out
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report

# IDEAL WIRES
# The same pins as in the session with wires, so that the two data path delays compare.
if {$wires eq "ideal"} {
  set list [open $path_list r]
  write_line "\nSAME PATHS WITH IDEAL WIRES"
  while {[gets $list line] >= 0} {
    set name [lindex $line 0]
    set pins [lrange $line 1 end]
    set through {}
    foreach pin [lrange $pins 1 end-1] {
      lappend through -through [get_pins $pin]
    }
    set from [lindex $pins 0]
    set to [lindex $pins end]
    set from_object [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
    set to_object [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
    set path [lindex [find_timing_paths -path_delay max -from $from_object {*}$through -to $to_object] 0]
    if {$path eq ""} {
      error "class $name: no path through its pins with ideal wires"
    }
    lassign [breakdown $path] depth cell net total
    write_line [format "ideal %s depth %d cell %.3f net %.3f data %.3f" $name $depth $cell $net $total]
  }
  close $list
  puts "path classes with ideal wires written to $report"
  exit
}

# ENDPOINTS BELOW 0.2 NS
write_line "\nENDPOINTS BELOW 0.2 NS"
set near [find_timing_paths -path_delay max -slack_max 0.2 -group_path_count 100000 -endpoint_path_count 1 \
  -sort_by_slack]
write_line "count [llength $near]"
foreach path $near {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  write_line [format "%.3f %s -> %s (%s -> %s)" [get_property $path slack] [unit_of $start] [unit_of $end] \
    [get_full_name $start] [get_full_name $end]]
}

# CLASSES
# Each class is timed from its start registers to its end registers or ports, worst path first.
set classes {
  view_result_x {u_core.u_rmw_x.*} {u_core.u_coinc.*}
  view_result_y {u_core.u_rmw_y.*} {u_core.u_coinc.*}
  seed_to_coincidence {u_core.u_seed_x.* u_core.u_seed_y.*} {u_core.u_coinc.*}
  operands_x {u_core.u_seed_x.u_generator.*} {u_core.u_seed_x.u_prediction.*}
  operands_y {u_core.u_seed_y.u_generator.*} {u_core.u_seed_y.u_prediction.*}
  fanout_x {u_core.u_seed_x.u_prediction.*} {u_core.u_seed_x.g_lane*}
  fanout_y {u_core.u_seed_y.u_prediction.*} {u_core.u_seed_y.g_lane*}
  increment_x {u_core.u_rmw_x.*} {u_core.u_rmw_x.v3_word*}
  increment_y {u_core.u_rmw_y.*} {u_core.u_rmw_y.v3_word*}
  rmw_x {u_core.u_rmw_x.*} {u_core.u_rmw_x.*}
  rmw_y {u_core.u_rmw_y.*} {u_core.u_rmw_y.*}
  vote_write_x {u_core.u_rmw_x.*} {u_core.u_vote_x.u_macro}
  vote_write_y {u_core.u_rmw_y.*} {u_core.u_vote_y.u_macro}
  count_trigger {*} {u_core.u_coinc.count_trigger* u_core.u_coinc.pulse_prev*}
  credit_return {*} {u_core.u_seed_x.u_votes.credit_return* u_core.u_seed_y.u_votes.credit_return*}
  clusterer_count {*} {u_core.u_clus_*.count*}
  error_backlog {*} {u_core.u_builder.error_backlog*}
}

# First registers behind each SRAM
foreach memory {list_x0 list_x1 list_x2 list_x3 list_y0 list_y1 list_y2 list_y3 vote_x vote_y} {
  lappend classes capture_$memory u_core.u_$memory.u_macro {*}
}

set list [open $path_list w]
write_line "\nCLASS SUMMARY"
foreach {name from to} $classes {
  set paths [class_paths $from $to 3]
  if {![llength $paths]} {
    write_line "class $name no path"
    continue
  }
  summarize $name [lindex $paths 0] $list
  foreach next [lrange $paths 1 end] {
    write_line [format "  next %.3f %s -> %s" [get_property $next slack] \
      [get_full_name [get_property $next startpoint]] [get_full_name [get_property $next endpoint]]]
  }
}

# The trigger outputs are timed against trig_clk at its port. With ideal clocks that edge has no
# latency, while the data still pass their output pad.
set trigger_outputs [get_ports {trig_req trig_data*}]
summarize trigger_outputs [lindex [find_timing_paths -path_delay max -to $trigger_outputs -sort_by_slack] 0] $list
close $list
# A clock pin's arrival is only that of the built tree with propagated clocks.
if {$tree} {
  set forwarded [get_ports trig_clk]
  # The register's name ends in the cell kind that synthesis chose, which differs between layouts.
  set register_clock [get_pins {u_core.u_coinc.trig_req_q*/CLK}]
  if {[llength $register_clock] != 1} {
    error "[llength $register_clock] clock pins match u_core.u_coinc.trig_req_q*/CLK"
  }
  write_line [format "trig_clk at its port rise max %.3f min %.3f, clock at trig_req_q rise max %.3f min %.3f" \
    [get_property $forwarded arrival_max_rise] [get_property $forwarded arrival_min_rise] \
    [get_property $register_clock arrival_max_rise] [get_property $register_clock arrival_min_rise]]
}

# WORST PATH OF EACH CLASS
foreach {name from to} $classes {
  set path [lindex [class_paths $from $to 1] 0]
  if {$path eq ""} {
    continue
  }
  write_line "\nPATH $name"
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {slew cap input_pins nets fanout} -digits 3 >> $report
}
write_line "\nPATH trigger_outputs"
report_checks -path_delay max -to $trigger_outputs -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 >> $report

puts "path classes of $stage written to $report"
