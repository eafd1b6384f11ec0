# Timing at the slow corner in functional mode. Wires are estimated from placement or global
# routes, or extracted from the detailed routes. Behind a built tree, clocks are propagated.
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
if {$parasitics eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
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
