foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

# Queries that match nothing stop the read instead of warning
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query ::strict_$query
  proc $query {args} [format {
    set found [::strict_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename ::strict_$query $query
}

source [file join [file dirname [info script]] check_setup.tcl]
puts "$::env(CHECK_SDC): every name matched"
