source [file join $::env(FLOW_DIR) free_sites.tcl]
source [file join $::env(FLOW_DIR) spare_group.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

# MACRO ROWS
proc macro_boxes {names} {
  set boxes {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "no macro $name"
    }
    lappend boxes [$inst getBBox]
  }
  return [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $boxes]
}
set row_x [macro_boxes $::env(MACRO_ROW_X)]
set row_y [macro_boxes $::env(MACRO_ROW_Y)]
set strip_top [expr {[tcl::mathfunc::min {*}[lmap box $row_x { $box yMin }]] - $halo_y}]
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap box $row_x { $box yMax }]] + $halo_y}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap box $row_y { $box yMin }]] - $halo_y}]

# GRID
# Columns across the core, one row in the link strip and the band's rows, each at the middle of
# its share.
set points {}
set column_pitch [expr {double([$core dx]) / $::env(SPARE_COLUMNS)}]
set row_pitch [expr {double($band_top - $band_bottom) / $::env(SPARE_BAND_ROWS)}]
for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
  set x [expr {[$core xMin] + ($column + 0.5) * $column_pitch}]
  lappend points [list $x [expr {([$core yMin] + $strip_top) / 2.0}]]
  for {set row 0} {$row < $::env(SPARE_BAND_ROWS)} {incr row} {
    lappend points [list $x [expr {$band_bottom + ($row + 0.5) * $row_pitch}]]
  }
}

# Cells in the macro rows' channels and at their ends lie beyond the grid's reach (up to 160 um in
# the x row and 230 um in the y row), so each channel and each end of both rows has a group of its
# own, halfway up the row.
foreach boxes [list $row_x $row_y] {
  set y [expr {([[lindex $boxes 0] yMin] + [[lindex $boxes 0] yMax]) / 2.0}]
  set left [$core xMin]
  foreach box $boxes {
    lappend points [list [expr {($left + [$box xMin] - $halo_x) / 2.0}] $y]
    set left [expr {[$box xMax] + $halo_x}]
  }
  lappend points [list [expr {($left + [$core xMax]) / 2.0}] $y]
}

# Beside the logic where late changes are likeliest
foreach pattern $::env(SPARE_ANCHORS) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no cell matches the spare anchor $pattern"
  }
  lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# GATES
# Only macros, blockages and fixed cells take sites here. Detailed placement moves the placed
# logic off the groups.
free_sites::map 0
set group 0
foreach point $points {
  lassign $point x y
  spare_group $group $::env(SPARE_GATES) $x $y
  incr group
}
global_connect
puts [format "spare groups: %d, gates at columns %.1f um and band rows %.1f um apart" $group \
  [expr {$column_pitch / $dbu}] [expr {$row_pitch / $dbu}]]
