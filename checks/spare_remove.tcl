read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set group $::env(SPARE_REMOVED_GROUP)

# Tie nets first, since a dont_touch net keeps its pins
set nets {}
foreach net [$block getNets] {
  if {[string match spare_${group}_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
if {!$removed} {
  error "no cell of spare group $group"
}
puts "removed $removed cells and [llength $nets] nets of spare group $group"
write_db $::env(SPARE_COPY)
