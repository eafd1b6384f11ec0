foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $::env(CONSTRAINTS_SDC)}]
if {$tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Routed stages read sign-off's extraction for the corner; earlier ones are estimated.
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
if {$parasitics eq "extracted"} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
if {$tree} {
  report_clock_skew -digits 3
  report_clock_latency -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
