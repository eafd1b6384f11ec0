# PAD STRAPS
join_supply_pads

# SUPPLY PINS
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[$mterm getName]"
    }
  }
}
if {[llength $open]} {
  puts "unconnected supply pins: [llength $open]"
  foreach pin [lrange $open 0 19] {
    puts "  $pin"
  }
  error "[llength $open] supply pins are on no net"
}

# GRID
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
puts "supply pins and grid: connected"
