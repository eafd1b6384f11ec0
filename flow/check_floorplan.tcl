foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc fault {text} {
  upvar faults faults
  lappend faults $text
  puts "FAULT $text"
}

# UTILIZATION
# Only cells that the synthesized netlist names are counted, so that cells added by the flow
# stay out. Spare cells are listed apart.
set netlist [open $::env(CHECK_NETLIST)]
set synthesized [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sg13g2_\S+)\s+\\?(\S+)\s*\(} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $netlist
set cell_area 0
set macro_area 0
set spare_area 0
set spares 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
      continue
    } elseif {![dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
      incr added
      continue
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, %d added cells left out)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area $added]
puts [format "spare cells: %d, %.0f um2, utilization with them %.1f%%" $spares $spare_area \
  [expr {100 * ($cell_area + $macro_area + $spare_area) / $core_area}]]
if {$utilization < $::env(UTILIZATION_MIN) || $utilization > $::env(UTILIZATION_MAX)} {
  fault [format "utilization %.1f%% lies outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * $::env(UTILIZATION_MIN)}] [expr {100 * $::env(UTILIZATION_MAX)}]]
}

# MACRO ROWS
set rows [list MX $::env(MACRO_ROW_X) R0 $::env(MACRO_ROW_Y)]
set row_length [tcl::mathop::+ {*}$::env(MACRO_ROW_GAPS)]
foreach name $::env(MACRO_ROW_X) {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set row_length [expr {$row_length + [um [[$inst getMaster] getWidth]]}]
  }
}
puts [format "core width %.2f um, macro row %.2f um" [um [$core dx]] $row_length]
if {[um [$core dx]] < $row_length} {
  fault [format "core width %.2f um is below the macro row's %.2f um" [um [$core dx]] $row_length]
}

lassign $::env(MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach {orientation names} $rows {
  set previous ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "macro $name is missing"
      continue
    }
    if {[$inst getOrient] ne $orientation} {
      fault "macro $name is [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {$previous ne "" && [$box xMin] <= [$previous xMax]} {
      fault "macro $name is out of row order"
    }
    set previous $box
    lappend keepouts $name [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
puts "macro orientation: x row MX, y row R0 checked"

# KEEP-OUTS
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach {name box} $keepouts {
  lassign $box x0 y0 x1 y1
  set covered 0
  foreach blockage $hard {
    if {[$blockage xMin] <= max($x0, [$core xMin]) && [$blockage yMin] <= max($y0, [$core yMin]) &&
        [$blockage xMax] >= min($x1, [$core xMax]) && [$blockage yMax] >= min($y1, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "macro $name has no hard keep-out over its halo"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 10} {
        fault "cell [$inst getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders >= 10} {
  fault "$intruders cells lie in macro keep-outs"
}
set channels [expr {[llength $::env(MACRO_ROW_X)] + [llength $::env(MACRO_ROW_Y)] - 2}]
if {$soft < $channels} {
  fault "$soft soft blockages cover the $channels macro channels"
}
puts "keep-outs: [expr {[llength $keepouts] / 2}] macros, $soft soft blockages, $intruders intruding cells"

# PADS
foreach {edge names} [list south $::env(IO_SOUTH_PINS) north $::env(IO_NORTH_PINS) \
                           west $::env(IO_WEST_PINS) east $::env(IO_EAST_PINS)] {
  set previous -1
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
      fault "pad $name is missing or not placed"
      continue
    }
    set box [$inst getBBox]
    set found [dict create \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $found] 0]
    if {$nearest ne $edge} {
      fault "pad $name is on the $nearest edge, not the $edge edge"
      continue
    }
    set along [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]
    if {$along <= $previous} {
      fault "pad $name is out of order on the $edge edge"
    }
    set previous $along
  }
}
set listed [concat $::env(IO_SOUTH_PINS) $::env(IO_NORTH_PINS) $::env(IO_WEST_PINS) $::env(IO_EAST_PINS)]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [[$inst getMaster] getType] ne "PAD_SPACER" &&
      [$inst getName] ni $listed} {
    fault "pad [$inst getName] is on no edge list"
  }
}
puts "pads: [llength $listed] on their edges checked"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set limit [[$tech findLayer Metal5] getRoutingLevel]
if {$top > $limit} {
  fault "signal routing reaches $::env(MAX_ROUTING_LAYER), above Metal5"
}
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      if {[[$decoder getLayer] getRoutingLevel] > $limit} {
        incr high
      }
    }
  }
}
if {$high} {
  fault "$high signal wire shapes lie above Metal5"
}
puts "routing layers: signals up to $::env(MAX_ROUTING_LAYER), $high shapes above Metal5"

if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: clean"
