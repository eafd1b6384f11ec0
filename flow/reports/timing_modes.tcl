proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# SESSION
# One mode and one corner per session, since generated clocks and timing models mix corners
# when several are loaded.
set mode [need TIMING_MODE]
set corner [need TIMING_CORNER]
set report [need TIMING_REPORT]
set period [need CORE_PERIOD_NS]
foreach library [need TIMING_LIBS] {
  read_liberty $library
}
read_db [need TIMING_ODB]
set ::clock_tree_built 1
read_sdc [need TIMING_SDC]
set_propagated_clock [all_clocks]
read_spef [need TIMING_SPEF]

set out [open $report w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "core period $period"
puts $out "clk_core period [format %.4f [get_property [get_clocks clk_core] period]]"
puts $out "database $::env(TIMING_ODB)"
puts $out "constraints $::env(TIMING_SDC)"
puts $out "parasitics $::env(TIMING_SPEF)"
foreach library $::env(TIMING_LIBS) {
  puts $out "liberty $library"
}
puts $out ""
close $out

# WORST SLACK AND TNS
report_worst_slack -max -digits 4 >> $report
report_tns -max -digits 4 >> $report
report_worst_slack -min -digits 4 >> $report
report_tns -min -digits 4 >> $report

# CORE CLOCK
# The worst setup and hold path captured by clk_core, whose period is the speed grade's, apart from
# the port paths above, whose budgets are the same at both grades.
set out [open $report a]
puts $out "\nCORE CLOCK"
foreach {delay check} {max setup min hold} {
  set path [lindex [find_timing_paths -to [get_clocks clk_core] -path_delay $delay -group_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out "clk_core $check no path"
    continue
  }
  puts $out [format "clk_core %s slack %.4f from %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# CONES
# The worst setup path into each unit where a later change made in metal is likeliest. A spare gate
# joined there costs about 0.36 ns at slow, so the register file, SPI and counter cones keep 0.5 ns.
set out [open $report a]
puts $out "\nCONES"
foreach {cone pattern} {
  register_file u_core.u_regs.*
  counters u_core.u_regs.counter*
  spi u_core.u_spi.*
  coincidence u_core.u_coinc.*
  trigger_outputs u_core.u_coinc.trig_*_q*
} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    error "cone $cone: no cell matches $pattern"
  }
  set path [lindex [find_timing_paths -path_delay max -to $cells -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out "cone $cone no path"
    continue
  }
  puts $out [format "cone %s setup slack %.4f from %s to %s" $cone [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# PARASITICS
# Only the port nets, which have no wires, unused macro outputs and outputs that drive nothing
# (the spare cells' and the unused tie of each revision pair) may go without parasitics. A SPEF of
# another layout leaves nets partly annotated.
set open_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      lappend open_outputs [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set out [open $report a]
puts $out "\nPARASITICS"
puts $out "open outputs [llength $open_outputs]: [join $open_outputs { }]"
close $out
report_parasitic_annotation -report_unannotated >> $report

# PORT GROUPS
# The budgets are the external delays that the constraints set for each mode.
if {$mode in {func mbist}} {
  set groups {
    hit_inputs {hit_*_data*} from "4.5 ns of the 10 ns hit clock"
    trigger_outputs {trig_req trig_data*} to "6.0 ns of trig_clk, 10 pF load"
    spi_inputs {spi_cs_n spi_mosi} from "40 ns of spi_sclk (100 ns)"
    spi_output {spi_miso} to "40 ns of spi_sclk (100 ns)"
  }
} else {
  set groups {
    hit_inputs {hit_*_data*} from "8.0 ns of the 40 ns test clock"
    trigger_outputs {trig_req trig_data*} to "8.0 ns of the 40 ns test clock, 10 pF load"
    spi_inputs {spi_cs_n spi_mosi} from "8.0 ns of the 40 ns test clock"
    spi_output {spi_miso} to "8.0 ns of the 40 ns test clock"
  }
}

# The worst path of each group over all its clocks, as a summary line and then in full.
set worst {}
set out [open $report a]
puts $out "\nPORT GROUPS"
foreach {group ports side budget} $groups {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -$side [get_ports $ports] -group_path_count 1 \
      -sort_by_slack] 0]
    if {$path eq ""} {
      puts $out "port $group $check no path"
      continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $out [format "port %s %s slack %.4f from %s to %s, budget %s" $group $check [get_property $path slack] \
      [get_full_name $start] [get_full_name $end] $budget]
    lappend worst [list $group $check $delay $start $end]
  }
}

# The trigger outputs are timed against trig_clk as it leaves its pad, so the clock's arrival there
# is part of their budget.
set forwarded [get_ports trig_clk]
puts $out [format "forwarded trig_clk arrival rise max %.4f min %.4f" \
  [get_property $forwarded arrival_max_rise] [get_property $forwarded arrival_min_rise]]
close $out

foreach entry $worst {
  lassign $entry group check delay start end
  set out [open $report a]
  puts $out "\nPORT PATH $group $check"
  close $out
  report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded -fields {slew cap fanout} \
    -digits 4 >> $report
}

# WORST PATHS
# The worst ends over every clock, each reported in full.
foreach {delay check} {max SETUP min HOLD} {
  set out [open $report a]
  puts $out "\nWORST $check PATHS"
  close $out
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
  }
}

puts "timing $mode $corner written to $report"
