source [file join $::env(FLOW_DIR) trigger_cells.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) revision_block.tcl]
source [file join $::env(FLOW_DIR) spare_gates.tcl]
