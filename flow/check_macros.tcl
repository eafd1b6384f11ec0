set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}
set boxes {}
foreach {orientation names} [list MX $::env(MACRO_ROW_X) R0 $::env(MACRO_ROW_Y)] {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is not in the netlist"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend faults "$name is [$inst getOrient], not $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "COVER" && [$inst getName] ni [concat $::env(MACRO_ROW_X) $::env(MACRO_ROW_Y)]} {
    lappend faults "[$inst getName] is a macro in no row"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  error "[llength $faults] macro faults"
}
puts "macros: [expr {[llength $boxes] / 2}] placed and legal"
