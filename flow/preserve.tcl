set kept {}
foreach master $::env(DONT_TOUCH_MASTERS) {
  lappend kept {*}[get_cells -quiet -filter "ref_name == $master" *]
}
foreach pattern $::env(DONT_TOUCH_INSTANCES) {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} {
    error "no instance matches $pattern"
  }
  lappend kept {*}$found
}
set_dont_touch $kept
puts "dont_touch cells: [llength $kept]"
