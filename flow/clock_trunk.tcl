set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set ::clock_trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::clock_trunk_step [expr {round($::env(CLOCK_TRUNK_STEP) * $dbu)}]

set pad [$block findInst u_pad_clk_core]
set root [[$pad findITerm p2c] getNet]
set root_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}

# LOGIC BAND
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach name $::env(MACRO_ROW_X) {
  set band_bottom [expr {max($band_bottom, [[[$block findInst $name] getBBox] yMax])}]
}
foreach name $::env(MACRO_ROW_Y) {
  set band_top [expr {min($band_top, [[[$block findInst $name] getBBox] yMin])}]
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($band_bottom + $band_top) / 2}]

# BUFFERS
set ::clock_trunk_count 0
proc trunk_buffer {net x y} {
  set block [ord::get_db_block]
  set name clock_trunk_$::clock_trunk_count
  incr ::clock_trunk_count
  set inst [odb::dbInst_create $block $::clock_trunk_master $name]
  set width [$::clock_trunk_master getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters at least every step
proc trunk_run {net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $::clock_trunk_step)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set net [trunk_buffer $net $x $y]
  }
  return $net
}

# TRUNK
set pad_box [[$pad findITerm p2c] getBBox]
set start_x [$core xMin]
set start_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set net [trunk_buffer $root $start_x $start_y]
set net [trunk_run $net $start_x $start_y $start_x $centre_y]
set net [trunk_run $net $start_x $centre_y $centre_x $centre_y]

# H-TREE
set quarter [expr {[$core dx] / 4}]
set eighth [expr {[$core dx] / 8}]
set rise [expr {($band_top - $band_bottom) / 4}]
set taps {}
foreach side {-1 1} {
  set x1 [expr {$centre_x + $side * $quarter}]
  set level1 [trunk_run $net $centre_x $centre_y $x1 $centre_y]
  foreach half {-1 1} {
    set x2 [expr {$x1 + $half * $eighth}]
    set level2 [trunk_run $level1 $x1 $centre_y $x2 $centre_y]
    foreach row {-1 1} {
      set y3 [expr {$centre_y + $row * $rise}]
      lappend taps [list [trunk_run $level2 $x2 $centre_y $x2 $y3] $x2 $y3]
    }
  }
}

# CLOCK GATES
# Each clock gate moves to the middle of its registers, so that the tree behind it stays shallow.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set master [$inst getMaster]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setDoNotTouch $kept
}
detailed_placement

# LOADS TO NEAREST TAP
foreach iterm $root_loads {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap tap_net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap_net
      set best_distance $distance
    }
  }
  set inst [$iterm getInst]

  # Clock muxes, and gates with more registers than two tree levels reach, take the clock one
  # trunk stage earlier. The tree builder would otherwise delay the whole tap to match the deeper
  # branch behind them.
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_mux2_* $master] || ([string match sg13g2_*lgcp_* $master] &&
      [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $::env(CTS_CLUSTER_SIZE) * 8 + 1)} {
    set best [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    puts "clock load [$inst getName] hangs on [$best getName], one stage above its tap"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $best
  $inst setDoNotTouch $kept
}
foreach tap $taps {
  puts "clock tap [[lindex $tap 0] getName] at [expr {double([lindex $tap 1]) / $dbu}] [expr {double([lindex $tap 2]) / $dbu}]: [expr {[llength [[lindex $tap 0] getITerms]] - 1}] loads"
}

# TREES BELOW
# The trunk cells and every net above the taps are marked untouched, so that the tree builder
# keeps the H-tree as placed.
set tap_nets [lmap tap $taps { [lindex $tap 0] getName }]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
$root setDoNotTouch 1
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] && [$net getName] ni $tap_nets} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *CLK [[$iterm getMTerm] getName]] && [$net isDoNotTouch]} {
      error "register [$inst getName] hangs on the clock trunk"
    }
  }
}
global_connect
puts "clock trunk: $::clock_trunk_count buffers, [llength $tap_nets] taps"
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]

# Options of the tree builder that OpenROAD lacks come from the tool layer.
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CLOCK_TREE_OPTIONS)
}
