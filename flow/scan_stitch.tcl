set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set scan_inputs {u_pad_hit_x0_data_0 u_pad_hit_x2_data_0 u_pad_hit_y0_data_0 u_pad_hit_y2_data_0}
set chain_count [llength $scan_inputs]
set band_height [expr {round(30.0 * $dbu)}]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no scan flops to stitch"
}

# SYNCHRONIZERS
# A first stage is followed by its own second stage, so that it drives nothing new.
set followers [dict create]
foreach inst $flops {
  if {![regexp {\.meta(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set second ""
  foreach iterm [$output getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$other getMaster] getName]]} {
      set second $other
    }
  }
  if {$second eq ""} {
    error "synchronizer stage [$inst getName] drives no second stage"
  }
  dict set followers [$inst getName] $second
}
set seconds [dict create]
dict for {first second} $followers {
  dict set seconds [$second getName] $first
}

# UNITS
# A unit is one flop, or a synchronizer's two stages, placed where its last flop stands.
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $seconds $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $followers $name]} {
    lappend members [dict get $followers $name]
  }
  set box [[lindex $members end] getBBox]
  lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}

# FIRST FLOPS
# Each chain starts on the nearest flop of its input pad's own link clock. From the pad to a
# clk_core flop the path is bounded to one core period, too short for the delay of shift hold.
set domains [dict create]
foreach pin [all_registers -clock_pins] {
  dict set domains [string map {\\ {}} [get_full_name $pin]] [lmap clock [get_property $pin clocks] { get_name $clock }]
}
set heads {}
foreach input $scan_inputs {
  if {![regexp {^u_pad_(hit_[xy][0-3])_data_0$} $input -> link]} {
    error "scan input pad $input belongs to no link"
  }
  set pad_box [[[$block findInst $input] findITerm p2c] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set best ""
  foreach unit $units {
    lassign $unit x y members
    set key [string map {\\ {}} [[lindex $members 0] getName]]/CLK
    if {[llength $members] != 1 || ![dict exists $domains $key] || [dict get $domains $key] ne "${link}_clk"} {
      continue
    }
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $unit
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop of ${link}_clk to start the chain from $input"
  }
  lappend heads [lindex $best 2]
  set units [lsearch -all -inline -not -exact $units $best]
}

# CHAINS
# A synchronizer may make a chain one flop longer.
set units [lsort -integer -index 0 $units]
set total [expr {[llength $flops] - [llength $heads]}]
set chains {}
set current {}
set count 0
set index 1
foreach unit $units {
  lappend current $unit
  incr count [llength [lindex $unit 2]]
  if {$index < $chain_count && $count >= round(double($total) * $index / $chain_count)} {
    lappend chains $current
    set current {}
    incr index
  }
}
lappend chains $current

# First band from the end nearest the input pad
set ordered {}
foreach chain $chains input $scan_inputs head $heads {
  set pad_box [[[$block findInst $input] findITerm p2c] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set xs [lmap unit $chain { lindex $unit 0 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set first [expr {abs($pad_x - $east) < abs($pad_x - $west) ? 1 : 0}]
  set banded {}
  foreach unit $chain {
    lassign $unit x y members
    set band [expr {($y - [$core yMin]) / $band_height}]
    set key [expr {($band + $first) % 2 ? -$x : $x}]
    lappend banded [list $band $key $members]
  }
  set banded [lsort -integer -index 1 $banded]
  set banded [lsort -integer -index 0 $banded]
  set members $head
  foreach unit $banded {
    lappend members {*}[lindex $unit 2]
  }
  lappend ordered $members
}

# STITCHING
# The chain end replaces the tie cell on its output mux's scan input.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_index 0
foreach members $ordered input $scan_inputs {
  set pad [$block findInst $input]
  if {$pad eq "NULL"} {
    error "no scan input pad $input"
  }
  set previous [[$pad findITerm p2c] getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set mux [$block findInst u_core.u_scan_out_$chain_index.u_cell]
  set tie [$block findInst u_core.u_scan_tie_$chain_index]
  if {$mux eq "NULL" || $tie eq "NULL"} {
    error "chain $chain_index has no output mux or tie cell"
  }
  set tied [[$mux findITerm A1] getNet]
  if {$tied ne [[$tie findITerm L_LO] getNet]} {
    error "the scan input of [$mux getName] is not on its tie cell"
  }
  set kept [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect $previous
  $mux setDoNotTouch $kept
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tied

  set last [lindex $members end]
  if {[regexp {\.meta(\\?\[\d+\\?\])?\$} [$last getName]]} {
    error "chain $chain_index ends on synchronizer stage [$last getName]"
  }
  puts "scan chain $chain_index: [llength $members] flops from $input to [$mux getName]"
  puts $report "chain $chain_index [llength $members] $input [$mux getName]"
  foreach inst $members {
    puts $report "  [$inst getName]"
  }
  incr chain_index
}
close $report

source $::env(FLOW_DIR)/check_setup.tcl
