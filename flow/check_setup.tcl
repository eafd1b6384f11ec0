# Clock sources are left out, because a forwarded clock's output port is one of them.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
with_output_to_variable endpoints { check_setup -verbose -unconstrained_endpoints }
set loose {}
foreach line [split $endpoints "\n"] {
  if {[string match "  *" $line] && [string trim $line] ni $sources} {
    lappend loose [string trim $line]
  }
}
# Inputs without a delay are left to each mode's constraint check.
with_output_to_variable findings { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
if {[llength $loose] || [string trim $findings] ne ""} {
  puts "unconstrained endpoints: [llength $loose]"
  foreach name [lrange $loose 0 19] {
    puts "  $name"
  }
  puts $findings
  error "the constraints leave gaps"
}
puts "check_setup: clean"
