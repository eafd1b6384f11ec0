set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TRIGGER OUTPUT CELLS
# Each trigger pad's driver chain, back to and including its register, is moved below the pad,
# so that the board sees the same short path on trig_clk and on the data. Detailed placement
# legalizes the cells.
foreach pad_name {u_pad_trig_clk u_pad_trig_req u_pad_trig_data_0 u_pad_trig_data_1} {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "no pad $pad_name"
  }
  set pad_box [$pad getBBox]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set y [expr {[$core yMax] - 2 * $row_height}]

  set net [[$pad findITerm c2p] getNet]
  set chain {}
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [llength $chain] > 8} {
      error "the chain behind $pad_name does not end on a register: [lmap inst $chain {$inst getName}]"
    }
    lappend chain $driver
    if {[string match sg13g2_*df* [[$driver getMaster] getName]]} {
      break
    }
    # Delay cells and buffers pass A, the scan-out mux its functional input A0.
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm A0]
    }
    set net [$input getNet]
  }

  foreach inst $chain {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set y [expr {$y - $row_height}]
  }
  puts "trigger pad $pad_name: [join [lmap inst $chain {$inst getName}] {, }]"
}
