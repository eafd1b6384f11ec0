namespace eval free_sites {
  variable rows {}
  variable taken
}

# ROW MAP
# Each row holds a sorted list of taken site ranges {first end}. With all set, every placed cell
# takes its sites; otherwise only macros, fixed cells and hard blockages do.
proc free_sites::map {all} {
  variable rows
  variable taken
  set block [ord::get_db_block]
  set rows {}
  array unset taken
  set bottom ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] [$row getSpacing] [$row getSiteCount]]
    set taken($row) {}
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
  }
  if {![llength $rows]} {
    error "the block has no rows"
  }
  set height [expr {[lindex $rows 0 3] - [lindex $rows 0 2]}]
  set by_level [dict create]
  foreach entry $rows {
    dict lappend by_level [expr {([lindex $entry 2] - $bottom) / $height}] $entry
  }

  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    if {$all || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    set first_level [expr {max(0, ([$box yMin] - $bottom) / $height)}]
    set last_level [expr {([$box yMax] - $bottom - 1) / $height}]
    for {set level $first_level} {$level <= $last_level} {incr level} {
      if {![dict exists $by_level $level]} {
        continue
      }
      foreach entry [dict get $by_level $level] {
        lassign $entry row origin y0 y1 width count
        set first [expr {max(0, ([$box xMin] - $origin) / $width)}]
        set end [expr {min($count, ([$box xMax] - $origin + $width - 1) / $width)}]
        if {$first < $end} {
          lappend taken($row) [list $first $end]
        }
      }
    }
  }
  foreach entry $rows {
    set row [lindex $entry 0]
    set taken($row) [merge $taken($row)]
  }
}

proc free_sites::merge {ranges} {
  set merged {}
  foreach range [lsort -integer -index 0 $ranges] {
    lassign $range first end
    if {[llength $merged] && $first <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($end, [lindex $merged end 1])}]
    } else {
      lappend merged [list $first $end]
    }
  }
  return $merged
}

# NEAREST FREE RUN
# Returns {row first_site x y orientation} for a run of the given number of sites whose centre
# lies nearest the point, or an empty list if no row has such a run.
proc free_sites::nearest {x y sites} {
  variable rows
  variable taken
  set order {}
  foreach entry $rows {
    lassign $entry row origin y0 y1
    lappend order [list [expr {abs(($y0 + $y1) / 2.0 - $y)}] $entry]
  }
  set best {}
  set best_distance ""
  foreach item [lsort -real -index 0 $order] {
    lassign $item dy entry
    if {$best_distance ne "" && $dy >= $best_distance} {
      break
    }
    lassign $entry row origin y0 y1 width count
    set start 0
    foreach range [concat $taken($row) [list [list $count $count]]] {
      lassign $range first end
      if {$first - $start >= $sites} {
        set wanted [expr {round(($x - $origin) / double($width) - $sites / 2.0)}]
        set site [expr {min(max($wanted, $start), $first - $sites)}]
        set centre [expr {$origin + ($site + $sites / 2.0) * $width}]
        set distance [expr {hypot($centre - $x, $dy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best [list $row $site [expr {$origin + $site * $width}] $y0 [$row getOrient]]
        }
      }
      set start [expr {max($start, $end)}]
    }
  }
  return $best
}

proc free_sites::take {row first sites} {
  variable taken
  set taken($row) [merge [concat $taken($row) [list [list $first [expr {$first + $sites}]]]]]
}

# Places a cell on the free run nearest the point, fixes it and takes its sites.
proc free_sites::place {inst x y} {
  variable rows
  set master [$inst getMaster]
  set width [lindex $rows 0 4]
  set sites [expr {([$master getWidth] + $width - 1) / $width}]
  set spot [nearest $x $y $sites]
  if {![llength $spot]} {
    error "no free run of $sites sites for [$inst getName]"
  }
  lassign $spot row first left bottom orientation
  $inst setOrient $orientation
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  take $row $first $sites
}
