set ::clock_tree_built 1
# The functional constraints are read again, because the first named mode replaces the flow's own.
set_mode func
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
# Test modes at every corner, so that repair meets hold there too
foreach mode {shift capture} {
  set_mode $mode
  read_sdc [file join [file dirname $::env(CONSTRAINTS_SDC)] $mode.sdc]
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode func
