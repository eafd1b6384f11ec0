proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# SESSION
# One mode and one corner are loaded, as sign-off times them.
foreach library [need ECO_LIBS] {
  read_liberty $library
}
read_db [need ECO_INPUT]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [need ECO_SDC]
set_propagated_clock [all_clocks]
read_spef [need ECO_SPEF]

set target [need ECO_HOLD_TARGET]
set delay_cell [need ECO_HOLD_CELL]
puts "ECO mode [file rootname [file tail $::env(ECO_SDC)]], parasitics [file tail $::env(ECO_SPEF)]"
report_worst_slack -min -digits 4

# ENDS BELOW THE TARGET
# The delay goes in front of each register input alone, since the same ports' other ends carry the
# link's functional setup paths.
set step [need ECO_HOLD_STEP]
set chosen {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $target] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] >= 0 || [llength [get_ports -quiet $start]] == 0} {
    continue
  }
  lappend chosen [list [get_full_name [get_property $path endpoint]] $start [get_property $path slack]]
}

# DELAY CELLS
set dbu [$block getDefUnits]
set touched {}
set added {}
set count 0
foreach entry $chosen {
  lassign $entry end start slack
  set cells [expr {int(ceil(($target - $slack) / $step))}]
  lassign [split $end /] end_inst end_pin
  set box [[$block findInst $end_inst] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  lappend touched [[[$block findInst $end_inst] findITerm $end_pin] getNet]
  for {set index 0} {$index < $cells} {incr index} {
    set base eco_hold_$count
    incr count
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $end] -location $location \
      -buffer_name $base -net_name ${base}_net]
    set db_inst [$block findInst [get_full_name $inst]]
    $db_inst setDoNotTouch 1
    lappend added $db_inst
    lappend touched [[$db_inst findITerm X] getNet]
  }
  puts [format "ECO %s from %s: hold slack %.4f ns below %.3f, %d cells" $end $start $slack $target $cells]
}
puts "ECO delay cells: [llength $added] at [llength $chosen] ends"

if {[llength $added] > 0} {
  # PLACEMENT
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    set box [$inst getBBox]
    puts [format "ECO %s at %.2f %.2f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}]]
  }

  # ROUTING
  # Only the nets whose pins changed lose their wires.
  source [need FASTROUTE_TCL]
  global_route -start_incremental
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [need ECO_DRC_REPORT] -verbose 1
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc [need ECO_DRC_REPORT] -verbose 1
    incr rounds
  }
  if {[check_antennas] > 0} {
    error "antenna violations remain after $rounds rounds of repair"
  }
  filler_placement [need FILL_CELLS]
  global_connect
  check_placement
}

# RESULT
write_db [need ECO_OUTPUT]
