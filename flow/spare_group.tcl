# Cells of one group on the free sites nearest the point, inputs tied low and outputs open. The
# kit's fanout limit binds tie nets too, so a tie cell takes at most SPARE_TIE_LOADS inputs.
proc spare_group {group masters x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  if {$tie_master eq "NULL"} {
    error "no tie cell $::env(SPARE_TIE)"
  }

  # CELLS
  set cells {}
  set inputs {}
  set counts [dict create]
  foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell $name"
    }
    set kind [regsub {^sg13g2_} $name {}]
    dict incr counts $kind
    set inst_name spare_${group}_${kind}_[expr {[dict get $counts $kind] - 1}]
    if {[$block findInst $inst_name] ne "NULL"} {
      error "$inst_name exists already"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    lappend cells $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }

  # TIES
  set tie_kind [regsub {^sg13g2_} $::env(SPARE_TIE) {}]
  set tie_index 0
  while {[$block findInst spare_${group}_${tie_kind}_$tie_index] ne "NULL"} {
    incr tie_index
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_LOADS)} {
    set tie [odb::dbInst_create $block $tie_master spare_${group}_${tie_kind}_$tie_index]
    set net [odb::dbNet_create $block spare_${group}_low_$tie_index]
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_LOADS) - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
    incr tie_index
  }

  # PLACEMENT
  foreach inst [concat $cells $ties] {
    free_sites::place $inst $x $y
    $inst setDoNotTouch 1
  }
  return [concat $cells $ties]
}
