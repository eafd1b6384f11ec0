set faults 0
proc fault {text} {
  incr ::faults
  if {$::faults <= 40} {
    puts "FAULT $text"
  }
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# INPUTS
foreach library [need SPARE_LIBS] {
  read_liberty [need_file $library]
}
read_db [need_file [need SPARE_DB]]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no block in $::env(SPARE_DB)"
  exit 1
}
set ::clock_tree_built 1
read_sdc [need_file [need SPARE_SDC]]
set_propagated_clock [all_clocks]
set db [ord::get_db]
set tie_kind [regsub {^sg13g2_} [need SPARE_TIE] {}]
set tie_loads [need SPARE_TIE_LOADS]
set reach [need SPARE_REACH]
set leaf_loads [need CLOCK_LEAF_LOADS]

# EXPECTED GROUPS
# The grid, both macro rows' channels and ends, and the anchors
set group_count [expr {[need SPARE_COLUMNS] * ([need SPARE_BAND_ROWS] + 1) + [llength [need MACRO_ROW_X]] + 1 \
  + [llength [need MACRO_ROW_Y]] + 1 + [llength [need SPARE_ANCHORS]]}]
set contents [dict create]
set inputs 0
foreach name [concat [need SPARE_GATES]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "FAIL no cell $name in the database's libraries"
    exit 1
  }
  dict incr contents [regsub {^sg13g2_} $name {}]
}
proc input_count {names} {
  set count 0
  foreach name $names {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr count
      }
    }
  }
  return $count
}
foreach name [need SPARE_FLOPS] {
  if {[$db findMaster $name] eq "NULL"} {
    puts "FAIL no cell $name in the database's libraries"
    exit 1
  }
  dict incr contents [regsub {^sg13g2_} $name {}]
}
set gate_ties [expr {([input_count $::env(SPARE_GATES)] + $tie_loads - 1) / $tie_loads}]
set flop_ties [expr {([input_count $::env(SPARE_FLOPS)] + $tie_loads - 1) / $tie_loads}]
dict set contents $tie_kind [expr {$gate_ties + $flop_ties}]
puts "expected: $group_count groups of [join [lmap {kind count} $contents {expr {"$count $kind"}}] {, }]"

# CENSUS
set spares {}
set groups [dict create]
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d+)_(.+)_(\d+)$} $name -> group kind index]} {
    fault "spare cell $name does not name its group, cell and index"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_$kind"} {
    fault "spare cell $name is a $master"
    continue
  }
  if {![dict exists $contents $kind]} {
    fault "spare cell $name is of a kind that no group holds"
    continue
  }
  lappend spares $inst
  dict lappend groups $group $inst
  dict incr found $master
}
for {set group 0} {$group < $group_count} {incr group} {
  if {![dict exists $groups $group]} {
    fault "group $group is missing"
    continue
  }
  set counts [dict create]
  foreach inst [dict get $groups $group] {
    dict incr counts [regsub {^sg13g2_} [[$inst getMaster] getName] {}]
  }
  dict for {kind count} $contents {
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != $count} {
      fault "group $group holds $have $kind, not $count"
    }
  }
}
foreach group [dict keys $groups] {
  if {$group >= $group_count} {
    fault "group $group is beyond the $group_count groups of the grid"
  }
}
puts "spare cells: [llength $spares] in [dict size $groups] groups"
foreach master [lsort [dict keys $found]] {
  puts "  $master [dict get $found $master]"
}

# TIES, OPEN OUTPUTS, FIXED AND DONT_TOUCH
set spare_names [dict create]
foreach inst $spares {
  dict set spare_names [$inst getName] 1
}
foreach inst $spares {
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> group
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    fault "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fault "input $name/$pin is open"
        continue
      }
      set drivers [lmap other [$net getITerms] {
        if {[$other isOutputSignal]} { [$other getInst] getName } else { continue }
      }]
      if {[llength $drivers] != 1 || ![regexp "^spare_${group}_${tie_kind}_\\d+\$" [lindex $drivers 0]]} {
        fault "input $name/$pin is on [$net getName], driven by [join $drivers {, }], not by a tie cell of group $group"
      }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        if {$net eq "NULL"} {
          fault "tie cell $name drives nothing"
          continue
        }
        set loads [lmap other [$net getITerms] {
          if {[$other isInputSignal]} { [$other getInst] getName } else { continue }
        }]
        if {[llength [$net getBTerms]]} {
          fault "tie net [$net getName] reaches a port"
        }
        if {[llength $loads] > $tie_loads} {
          fault "tie net [$net getName] has [llength $loads] loads, above $tie_loads"
        }
        foreach load $loads {
          if {![dict exists $spare_names $load] || ![string match spare_${group}_* $load]} {
            fault "tie net [$net getName] of group $group reaches $load"
          }
        }
        if {![$net isDoNotTouch]} {
          fault "tie net [$net getName] is not dont_touch"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fault "output $name/$pin is not open: it is on [$net getName]"
      }
    }
  }
}

# SCAN CHAINS AND CLOCKS
# The stitching report lists every chain's flops.
set chains [open [need_file [need SPARE_SCAN_REPORT]]]
set listed 0
while {[gets $chains line] >= 0} {
  set member [string trim $line]
  if {[string match "chain *" $line]} {
    continue
  }
  incr listed
  if {[dict exists $spare_names [string map {\\ {}} $member]] || [string match spare_* $member]} {
    fault "spare cell $member is on a scan chain"
  }
}
close $chains
if {!$listed} {
  fault "the scan chain report $::env(SPARE_SCAN_REPORT) lists no flop"
}
set clocked 0
foreach inst $spares {
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[llength [get_property $pin clocks]]} {
      fault "spare pin [get_full_name $pin] carries [lmap clock [get_property $pin clocks] {get_name $clock}]"
      incr clocked
    }
  }
}
puts "scan chains: $listed flops listed, none a spare; spare pins on a clock: $clocked"

# REACH
set centres {}
dict for {group cells} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $cells {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list $group [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
set limit [expr {$reach * [$block getDefUnits]}]
set worst 0
set worst_cell ""
set beyond 0
set counted 0
foreach inst [expr {[llength $centres] ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [dict exists $spare_names [$inst getName]]} {
    continue
  }
  incr counted
  lassign [centre $inst] x y
  set nearest ""
  foreach entry $centres {
    lassign $entry group group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > $limit} {
    incr beyond
    if {$beyond <= 10} {
      fault [format "cell %s at %.1f %.1f is %.1f um from the nearest group" [$inst getName] [um $x] [um $y] [um $nearest]]
    }
  }
}
if {![llength $centres]} {
  fault "no group to reach, so no cell is within $reach um of one"
} elseif {$beyond > 10} {
  fault "$beyond cells lie beyond $reach um from every group"
}
puts [format "reach: %d standard cells, farthest %s at %.1f um from a group, %d beyond %s um" \
  $counted $worst_cell [um $worst] $beyond $reach]

# CLOCK LEAVES
# Every net that reaches a register or SRAM clock pin, with the number of pins it drives
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    continue
  }
  set inst [$block findInst [get_name [get_property $pin instance]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fault "register clock pin [get_full_name $pin] is not in the database"
    continue
  }
  dict set leaves [[$iterm getNet] getName] [$iterm getNet]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set leaves [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
if {![dict size $leaves]} {
  fault "no clock leaf found"
}
set histogram [dict create]
set drivers [dict create]
dict for {name net} $leaves {
  set loads [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  dict incr histogram $loads
  dict incr drivers [expr {$driver eq "" ? "a port" : $driver}]
  if {$loads > $leaf_loads} {
    fault "clock leaf $name ($driver) drives $loads pins, above $leaf_loads"
  }
}
puts "clock leaves: [dict size $leaves] nets, driven by [join [lmap {cell count} [lsort -stride 2 $drivers] {expr {"$count $cell"}}] {, }]"
puts "clock leaf loads: [join [lmap {loads count} [lsort -integer -stride 2 $histogram] {expr {"$count with $loads"}}] {, }]"

# AREA AND POWER
# Core cells without filler, with and without the spares, against the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    if {[dict exists $spare_names [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}
puts [format "cells without spares: %d, %.0f um2; spares: %d, %.0f um2 (%.2f%% of the core)" \
  $cell_count $cell_area [llength $spares] $spare_area [expr {100 * $spare_area / $core_area}]]
puts [format "utilization with macros: %.2f%% without spares, %.2f%% with them (core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $macro_area + $spare_area) / $core_area}] $core_area]

# POWER
# Every spare input is constant, so a spare draws leakage alone. The timer's vectorless activity
# would toggle the tie nets, so only leakage is read from it.
set power_file [file join [need SPARE_OUT] power.json]
report_power -instances [get_cells -quiet spare_*] -format json > $power_file
set stream [open $power_file]
set text [read $stream]
close $stream
set reported [regexp -all {"name":} $text]
set leakages [regexp -all -inline {"leakage": *([-+.0-9eE]+)} $text]
report_power -format json > $power_file
set stream [open $power_file]
set total_text [read $stream]
close $stream
if {$reported != [llength $spares] || [llength $leakages] != 2 * $reported ||
    ![regexp {"Total": *\{[^\}]*"leakage": *([-+.0-9eE]+)} $total_text -> all_leakage]} {
  fault "the power report lists $reported of [llength $spares] spares, or no total leakage"
} else {
  set spare_leakage [tcl::mathop::+ 0.0 {*}[lmap {match value} $leakages { set value }]]
  puts [format "leakage: spares %.2f uW, design %.2f uW with them and %.2f uW without" \
    [expr {$spare_leakage * 1e6}] [expr {$all_leakage * 1e6}] [expr {($all_leakage - $spare_leakage) * 1e6}]]
}

if {$faults} {
  puts "FAIL spare cells: $faults faults"
  exit 1
}
puts "PASS spare cells: $group_count groups, inputs tied, outputs open, fixed and dont_touch, off the chains and trees, reach and leaves met"
