# Instantiated clock gates, clock and scan muxes, the half-rate clock buffer and the delay lines
# in front of the trigger pads must survive every repair step unchanged.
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
