# Placed timing at the slow corner in functional mode, with wires estimated from placement.
foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_ODB)
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
