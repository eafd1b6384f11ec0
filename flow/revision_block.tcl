source [file join $::env(FLOW_DIR) free_sites.tcl]

# REVISION BLOCK
# The tie pairs stand in one row, each tie-high abutting its tie-low, on the free sites nearest the
# register file's cells. Only macros, blockages and fixed cells take sites here, and detailed
# placement moves the placed logic off the block.
set block [ord::get_db_block]
set cells {}
for {set bit 0} {$bit < $::env(REVISION_BITS)} {incr bit} {
  foreach side {high low} {
    set name $::env(REVISION_PREFIX)_${side}_$bit
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no revision cell $name"
    }
    lappend cells $inst
  }
}

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(REVISION_ANCHOR) [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
if {!$count} {
  error "no cell matches $::env(REVISION_ANCHOR)"
}

free_sites::map 0
set site_width [lindex $free_sites::rows 0 4]
set sites 0
foreach inst $cells {
  incr sites [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width}]
}
set spot [free_sites::nearest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $sites]
if {![llength $spot]} {
  error "no row has $sites free sites for the revision block"
}
lassign $spot row first left bottom orientation
foreach inst $cells {
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set left [expr {$left + [[$inst getMaster] getWidth]}]
}
free_sites::take $row $first $sites
puts [format "revision block: %d cells at %.2f %.2f" [llength $cells] \
  [expr {double([lindex $spot 2]) / [$block getDefUnits]}] [expr {double($bottom) / [$block getDefUnits]}]]
