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

# Kept tie cells keep their output nets too, so that tie repair gives no load a copy of its own.
set tie_nets {}
foreach cell $kept {
  if {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    lappend tie_nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}
if {[llength $tie_nets]} {
  set_dont_touch $tie_nets
}
puts "dont_touch tie nets: [llength $tie_nets]"
