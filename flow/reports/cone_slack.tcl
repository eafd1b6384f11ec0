proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

foreach library [need CONE_LIBS] {
  read_liberty $library
}
read_db [need CONE_ODB]
set ::clock_tree_built 1
read_sdc [need CONE_SDC]
set_propagated_clock [all_clocks]
read_spef [need CONE_SPEF]
puts "core period [need CORE_PERIOD_NS], clk_core [format %.4f [get_property [get_clocks clk_core] period]]"

# CONES
# Each cone ends at the data pins of the registers whose names match, and the trigger cone also at
# its output ports. Names are matched without their escapes.
set cones {
  "register file" {u_core.u_regs.*} {u_core.u_regs.counter*}
  "SPI" {u_core.u_spi.*} {}
  "counters" {u_core.u_regs.counter*} {}
  "coincidence" {u_core.u_coinc.*} {u_core.u_coinc.trig_*_q*}
  "trigger output" {u_core.u_coinc.trig_*_q* u_core.u_trig_clock.*} {}
}
set endpoints [dict create]
foreach pin [all_registers -data_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  foreach {cone patterns excluded} $cones {
    set inside 0
    foreach pattern $patterns {
      if {[string match $pattern $inst]} {
        set inside 1
      }
    }
    foreach pattern $excluded {
      if {[string match $pattern $inst]} {
        set inside 0
      }
    }
    if {$inside} {
      dict lappend endpoints $cone $pin
    }
  }
}
dict lappend endpoints "trigger output" {*}[get_ports {trig_clk trig_req trig_data*}]

foreach {cone patterns excluded} $cones {
  if {![dict exists $endpoints $cone]} {
    error "no endpoint in the $cone cone"
  }
  set worst ""
  foreach pin [dict get $endpoints $cone] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "no timed endpoint in the $cone cone"
  }
  puts [format "cone %-15s %5d endpoints, worst setup slack %+.3f ns at %s" $cone \
    [llength [dict get $endpoints $cone]] $worst $worst_pin]
}
