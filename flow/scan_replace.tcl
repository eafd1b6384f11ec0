set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# SCAN ENABLE
set scan_pad [$block findInst u_pad_scan_en]
if {$scan_pad eq "NULL"} {
  error "no scan_en pad"
}
set scan_enable [[$scan_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "the scan_en pad drives no net"
}

# REPLACEMENT
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set twin [$db findMaster [dict get $twins $master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_q]
    [$scan findITerm Q] connect [dict get $connections Q]
  }
  # Scan input on own output until stitching
  [$scan findITerm SCD] connect [dict get $connections Q]
  [$scan findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  $scan setDoNotTouch $dont_touch
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan flops: $replaced replaced, $left left"
if {$left} {
  error "$left flip-flops have no scan twin"
}
