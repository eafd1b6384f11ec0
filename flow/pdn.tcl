# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
# The rails end at the core's edge and are not joined to the ring. Through their 12-cut stacks
# there, the rail ends carried much of the short edges' current into the core on Metal1.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(GRID_STRAP_WIDTH) \
  -pitch $::env(GRID_STRAP_PITCH) -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(GRID_STRAP_WIDTH) \
  -pitch $::env(GRID_STRAP_PITCH) -offset 13.6 -extend_to_core_ring

# Edge straps
# A VSS and a VDD strap just inside the west and the east edge feed the rail ends from the top metals.
set edge_spacing 2.0
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set edge_pitch [expr {$core_width - 2 * ($::env(GRID_EDGE_OFFSET) + $::env(GRID_STRAP_WIDTH)) - $edge_spacing}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(GRID_STRAP_WIDTH) -spacing $edge_spacing \
  -nets {VSS VDD} -number_of_straps 2 -offset $::env(GRID_EDGE_OFFSET) -pitch $edge_pitch -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAMs' supply pins are Metal4 columns, so horizontal Metal5 stripes cross them all.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(GRID_MACRO_STRAP_WIDTH) \
  -pitch $::env(GRID_MACRO_STRAP_PITCH) -spacing 3.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# PAD STRAPS
# The ring's own pad connections reach the pad ring's rails on the short edges only, while every
# core supply pad stands on a long edge. Each of these pads gets a strap of its own, straight across
# the gap to its ring: VDD on TopMetal2 from the pad's TopMetal2 pin into the outer ring, and VSS on
# TopMetal1 from the pad's TopMetal1 rail, under the VDD ring, into the inner ring through TopVia2.
# The straps are drawn after pdngen, so the grid's post step (check_grid.tcl) calls this.
proc join_supply_pads {} {
  set strap_pins {sg13g2_IOPadVdd {vdd TopMetal2} sg13g2_IOPadVss {vss TopMetal1}}
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set width [ord::microns_to_dbu $::env(GRID_PAD_STRAP_WIDTH)]
  set joined 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $strap_pins [$master getName]]} {
      continue
    }
    lassign [dict get $strap_pins [$master getName]] pin_name layer_name
    set name [$inst getName]
    set net [[$inst findITerm $pin_name] getNet]
    set layer [$tech findLayer $layer_name]
    set pad [$inst getBBox]
    if {[$pad yMin] >= [$core yMax]} {
      set side north
    } elseif {[$pad yMax] <= [$core yMin]} {
      set side south
    } else {
      error "supply pad $name stands on a short edge, where no strap is drawn"
    }

    # Pin shape nearest the core
    set pin {}
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set rect [$shape getBox]
        [$inst getTransform] apply $rect
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$pin eq "" || ($side eq "south" ? [lindex $box 3] > [lindex $pin 3] : [lindex $box 1] < [lindex $pin 1])} {
          set pin $box
        }
      }
    }
    if {$pin eq ""} {
      error "supply pad $name has no $pin_name shape on $layer_name"
    }
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    set middle [expr {($pin_x0 + $pin_x1) / 2}]

    # Ring side facing the pad
    set ring {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"
            || [$box xMin] > $middle || [$box xMax] < $middle || [$box getDX] < [$box getDY]} {
          continue
        }
        if {$ring eq "" || ($side eq "south" ? [$box yMin] < [lindex $ring 1] : [$box yMax] > [lindex $ring 3])} {
          set ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$ring eq ""} {
      error "no TopMetal2 ring of [$net getName] faces supply pad $name"
    }
    if {$side eq "south"} {
      set y0 $pin_y0
      set y1 [lindex $ring 3]
    } else {
      set y0 [lindex $ring 1]
      set y1 $pin_y1
    }

    # Room between other nets' shapes
    set spacing [$layer getSpacing]
    set blocked {}
    foreach other [$block getNets] {
      if {$other eq $net} {
        continue
      }
      foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {$layer ni [list [$via getTopLayer] [$via getBottomLayer]]} {
              continue
            }
          } elseif {[$box getTechLayer] ne $layer} {
            continue
          }
          if {[$box yMax] + $spacing > $y0 && [$box yMin] - $spacing < $y1} {
            lappend blocked [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
          }
        }
      }
    }
    set x0 ""
    set start $pin_x0
    foreach gap [concat [lsort -integer -index 0 $blocked] [list [list $pin_x1 $pin_x1]]] {
      set end [expr {min([lindex $gap 0], $pin_x1)}]
      if {$end - $start >= $width} {
        set left [expr {max($start, min($middle - $width / 2, $end - $width))}]
        if {$x0 eq "" || abs($left + $width / 2 - $middle) < abs($x0 + $width / 2 - $middle)} {
          set x0 $left
        }
      }
      set start [expr {max($start, [lindex $gap 1])}]
    }
    if {$x0 eq ""} {
      error "no room for a [ord::dbu_to_microns $width] um strap between supply pad $name and its ring"
    }
    set x1 [expr {$x0 + $width}]

    # Strap and cuts
    # The project's checks read one routed section per net from the DEF, so the straps join the
    # net's first wire.
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    if {$layer_name ne "TopMetal2"} {
      # A stripe of the same net can run inside the strap, and its own cuts into the ring would
      # clash with the strap's array, so they give way to it.
      set cut [$layer getUpperLayer]
      set reach [$cut getSpacing]
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getBottomLayer] eq $layer
            && [$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach
            && [$box yMax] > [lindex $ring 1] && [$box yMin] < [lindex $ring 3]} {
          odb::dbSBox_destroy $box
        }
      }
      set via [strap_via $block $cut $width [expr {[lindex $ring 3] - [lindex $ring 1]}]]
      odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {([lindex $ring 1] + [lindex $ring 3]) / 2}] STRIPE
    }
    puts "pad strap: $name ([$net getName], $side) on $layer_name, [ord::dbu_to_microns $width] um at x [ord::dbu_to_microns $x0]"
    incr joined
  }
  if {$joined == 0} {
    error "no core supply pad found"
  }
}

# A cut array filling a box of the given size, by the technology's generate rule for the cut layer
proc strap_via {block cut width height} {
  set rule ""
  foreach candidate [[ord::get_db_tech] getViaGenerateRules] {
    for {set index 0} {$index < [$candidate getViaLayerRuleCount]} {incr index} {
      if {[[$candidate getViaLayerRule $index] getLayer] eq $cut} {
        set rule $candidate
      }
    }
  }
  if {$rule eq ""} {
    error "no via rule for [$cut getName]"
  }
  set enclosure 0
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer_rule [$rule getViaLayerRule $index]
    if {[[$layer_rule getLayer] getType] eq "CUT"} {
      set size [[$layer_rule getRect] dx]
      set pitch [lindex [$layer_rule getSpacing] 0]
    } elseif {[$layer_rule hasEnclosure]} {
      foreach overhang [$layer_rule getEnclosure] {
        set enclosure [expr {max($enclosure, $overhang)}]
      }
    }
  }
  set columns [expr {($width - 2 * $enclosure - $size) / $pitch + 1}]
  set rows [expr {($height - 2 * $enclosure - $size) / $pitch + 1}]
  set name "pad_strap_[$cut getName]_${width}_${height}_${rows}_${columns}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [odb::dbViaParams]
  $params setBottomLayer [$cut getLowerLayer]
  $params setCutLayer $cut
  $params setTopLayer [$cut getUpperLayer]
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing [expr {$pitch - $size}]
  $params setYCutSpacing [expr {$pitch - $size}]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set x_enclosure [expr {($width - $columns * $pitch + $pitch - $size) / 2}]
  set y_enclosure [expr {($height - $rows * $pitch + $pitch - $size) / 2}]
  foreach setting {setXBottomEnclosure setXTopEnclosure} { $params $setting $x_enclosure }
  foreach setting {setYBottomEnclosure setYTopEnclosure} { $params $setting $y_enclosure }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}
