set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
lassign $::env(MACRO_HALO) keepout_x keepout_y
set keepout_x [expr {round($keepout_x * $dbu)}]
set keepout_y [expr {round($keepout_y * $dbu)}]

proc snap {value grid origin} {
  expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}
}

# ROWS
# The x row is mirrored (MX) and the y row is not (R0), so that both face the logic band.
set rows [list \
  [list $::env(MACRO_ROW_X) MX [snap [expr {[$core yMin] + round($::env(MACRO_STRIP_HEIGHT) * $dbu)}] $row_height [$core yMin]]] \
  [list $::env(MACRO_ROW_Y) R0 top]]
set gaps [lmap gap $::env(MACRO_ROW_GAPS) { expr {round($gap * $dbu)} }]

set channels {}
foreach row $rows {
  lassign $row names orientation y
  set macros [lmap name $names { $block findInst $name }]
  if {"NULL" in $macros} {
    error "macro row lists an instance that is not in the netlist: $names"
  }
  set length [tcl::mathop::+ {*}[lmap macro $macros { [$macro getMaster] getWidth }] {*}$gaps]
  set spare [expr {[$core dx] - $length}]
  if {$spare < 0} {
    error "the macro row needs [expr {double($length) / $dbu}] um and the core is [expr {double([$core dx]) / $dbu}] um wide"
  }
  set x [expr {[$core xMin] + [lindex $gaps 0] + $spare / 2}]
  set index 1
  set previous {}
  foreach macro $macros {
    set x [snap $x $site_width [$core xMin]]
    set height [[$macro getMaster] getHeight]
    if {$y eq "top"} {
      set bottom [expr {[$core yMax] - $height}]
    } else {
      set bottom $y
    }
    $macro setOrient $orientation
    $macro setLocation $x $bottom
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    if {$previous ne ""} {
      lappend channels [list [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
    }
    set previous $box
    set x [expr {[$box xMax] + [lindex $gaps $index]}]
    incr index
  }
}

# KEEP-OUTS
# Soft blockages leave the channels between macros to buffers and the nets that cross the row.
foreach name [concat $::env(MACRO_ROW_X) $::env(MACRO_ROW_Y)] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout_x, [$core xMin])}] [expr {max([$box yMin] - $keepout_y, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout_x, [$core xMax])}] [expr {min([$box yMax] + $keepout_y, [$core yMax])}]
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {$x0 + $keepout_x}] $y0 [expr {$x1 - $keepout_x}] $y1]
  $blockage setSoft
}

foreach name [concat $::env(MACRO_ROW_X) $::env(MACRO_ROW_Y)] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macro %s %s at %.2f %.2f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
