set top $env(DESIGN_NAME)
set output $env(SYNTH_OUTPUT)
file mkdir $output

# LIBRARIES
# The first Liberty file sets the units, so the macros come last.
foreach library $env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef -tech $env(TECH_LEF)
set_thread_count $env(NUM_CORES)

# Pads are only ever instantiated, and the clock gates and delay cells only through their wrappers.
set_dont_use $env(SYNTH_DONT_USE)

# SETTINGS
# Equal registers are not merged, so that the layout can place each fan-out copy at its lanes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# An empty LANES keeps the default of the RTL.
set parameters {}
if {$env(LANES) ne ""} {
  lappend parameters -parameter LANES=$env(LANES)
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)
link_design $top

# Kept instances
set kept [get_cells -hierarchical -quiet -filter $env(SYNTH_KEEP_FILTER)]
if {[llength $kept]} {
  set_dont_touch $kept
}
puts "kept cells: [llength $kept]"

read_sdc $env(SDC_FILE)

# BUILD
synthesize -stages $output/stages
write_netlist $output/$top.v

# REPORTS
report_results > $output/results.txt
report_cell_usage -flat > $output/cell_usage.txt
report_checks -path_count 20 > $output/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/limits.txt

# CELL COUNT
# Inverters and delay cells count as logic, plain buffers and ties do not.
set counts [dict create all 0 pads 0 macros 0 buffers 0 ties 0 registers 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  if {[string match sg13g2_IOPad* $master]} {
    dict incr counts pads
  } elseif {[string match RM_IHPSG13_* $master]} {
    dict incr counts macros
  } elseif {[string match sg13g2_buf_* $master]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  }
}
dict set counts registers [llength [all_registers -cells]]
set standard [expr {[dict get $counts all] - [dict get $counts pads] - [dict get $counts macros]}]
set logic [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $output/cell_count.txt w]
puts $report "lanes $env(LANES)"
puts $report "cells_all [dict get $counts all]"
puts $report "cells_standard $standard"
puts $report "cells_logic $logic"
puts $report "buffers [dict get $counts buffers]"
puts $report "ties [dict get $counts ties]"
puts $report "registers [dict get $counts registers]"
puts $report "pads [dict get $counts pads]"
puts $report "macros [dict get $counts macros]"
close $report
