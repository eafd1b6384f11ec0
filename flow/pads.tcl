# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ROWS
# Bond pads sit outside the pad row, between it and the seal ring.
set pad_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $pad_offset

# PADS
# Pads are spread evenly on whole microns, so that the fillers close the ring.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set corner_end [expr {$pad_offset + $::env(IO_LENGTH)}]

proc place_edge {row names start length} {
  set pad_width 80
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set pitch [expr {double($length) / $count}]
  foreach name $names {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      error "pad $name is not in the netlist"
    }
  }
  set index 0
  foreach name $names {
    set location [expr {int($start + $index * $pitch + ($pitch - $pad_width) / 2.0)}]
    place_pad -row $row -location $location $name
    incr index
  }
}

set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
place_edge IO_SOUTH $::env(IO_SOUTH_PINS) $corner_end [expr {$die_width - 2 * $corner_end}]
place_edge IO_NORTH $::env(IO_NORTH_PINS) $corner_end [expr {$die_width - 2 * $corner_end}]
place_edge IO_WEST $::env(IO_WEST_PINS) $corner_end [expr {$die_height - 2 * $corner_end}]
place_edge IO_EAST $::env(IO_EAST_PINS) $corner_end [expr {$die_height - 2 * $corner_end}]

# Unlisted pads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    if {![$inst isPlaced]} {
      error "pad [$inst getName] is on no edge list"
    }
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] $pads

# PORTS
# Signal ports move to the bond pad's Metal5, the router's top layer, and supply ports stay on
# TopMetal2 with the pad grid.
set port_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box [lsort -unique $boxes] {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}

remove_io_rows
