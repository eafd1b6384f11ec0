foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# The load is set before the parasitics are read, as the trigger latency check does.
set_load $::env(ARC_LOAD) [get_ports trig_clk]
read_spef $::env(VIEW_SPEF)
# The models leave the derates out.
unset_timing_derate

# FIGURES
# The input transition of clk_core is the one the constraints give. trig_clk falls on the second
# clk_core edge, which is taken off the fall arrivals.
set period [get_property [get_clocks clk_core] period]
set figures [list transition [get_property [get_ports clk_core] slew_max_rise] period $period]
foreach delay {max min} {
  foreach edge {rise fall} {
    set arrival [get_property [get_ports trig_clk] arrival_${delay}_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      puts "FAIL no $delay $edge clock arrival at trig_clk"
      exit 1
    }
    lappend figures ${delay}_$edge [expr {$edge eq "fall" ? $arrival - $period : $arrival}]
  }
}
set output [open $::env(ARC_FIGURES) w]
foreach {name value} $figures {
  puts $output "$name $value"
}
close $output
puts "design figures $figures"
