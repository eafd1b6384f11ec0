source [file join $::env(FLOW_DIR) free_sites.tcl]
source [file join $::env(FLOW_DIR) spare_group.tcl]

# The flops come after the tree, because a dont_touch flop stops the tree builder. They take the
# free sites nearest their group's gates, so the built tree does not move.
set block [ord::get_db_block]
set centres [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {![dict size $centres]} {
  error "no spare groups to add flops to"
}

free_sites::map 1
foreach group [lsort -integer [dict keys $centres]] {
  set cells [dict get $centres $group]
  set x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 0 }]] / [llength $cells]}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / [llength $cells]}]
  spare_group $group $::env(SPARE_FLOPS) $x $y
}
global_connect
puts "spare flops: [llength $::env(SPARE_FLOPS)] in each of [dict size $centres] groups"
