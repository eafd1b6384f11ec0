# Shift and capture are timed beside the functional mode, at every corner, so that repair meets
# hold in the test modes too. Functional setup keeps its own bound, since test-mode hold cells on
# the hit ports lie on functional paths. The first named mode takes the place of the one that
# the flow loaded, so the functional constraints are read again into it.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach mode {shift capture} {
  set_mode $mode
  read_sdc [file join [file dirname $::env(CONSTRAINTS_SDC)] $mode.sdc]
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}
set_mode func
