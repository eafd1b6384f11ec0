set faults 0
proc fault {text} {
  incr ::faults
  puts "FAULT $text"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set path [need REVISION_DB]
if {![file readable $path] || [file size $path] == 0} {
  puts "FAIL missing input $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no block in $path"
  exit 1
}
set prefix [need REVISION_PREFIX]
set bits [need REVISION_BITS]
set expected [need REVISION_VALUE]
set stage [need REVISION_STAGE]
if {$stage ni {floorplan placed}} {
  puts "FAIL REVISION_STAGE is $stage, not floorplan or placed"
  exit 1
}
if {![string is integer -strict $expected]} {
  puts "FAIL REVISION_VALUE $expected is no number"
  exit 1
}
set read_pattern [need REVISION_READ]
set depth_limit [need REVISION_DEPTH]

# Loads of a net, as {instance pin} pairs
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The first register matching the read pattern that the net reaches through logic, or "".
proc read_register {net} {
  set front [list $net]
  set seen [dict create [$net getName] 1]
  for {set depth 0} {$depth < $::depth_limit && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach load [loads $current] {
        lassign $load inst pin
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
          if {[string match $::read_pattern $name] && $pin eq "D"} {
            return $name
          }
          continue
        }
        foreach iterm [$inst getITerms] {
          set out [$iterm getNet]
          if {[$iterm isOutputSignal] && $out ne "NULL" && ![dict exists $seen [$out getName]]} {
            dict set seen [$out getName] 1
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# PAIRS
set value 0
set abutted 0
for {set bit 0} {$bit < $bits} {incr bit} {
  set high [$block findInst ${prefix}_high_$bit]
  set low [$block findInst ${prefix}_low_$bit]
  if {$high eq "NULL" || $low eq "NULL"} {
    set missing [lmap {side inst} [list high $high low $low] {
      if {$inst ne "NULL"} { continue }
      string cat ${prefix}_${side}_$bit
    }]
    fault "bit $bit: [join $missing { and }] missing"
    continue
  }
  set driving {}
  foreach {side inst master} [list high $high sg13g2_tiehi low $low sg13g2_tielo] {
    if {[[$inst getMaster] getName] ne $master} {
      fault "bit $bit: [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    if {![$inst isDoNotTouch]} {
      fault "bit $bit: [$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [loads $net]]} {
        lappend driving $side $net
      }
    }
  }
  if {[llength $driving] != 2} {
    fault "bit $bit: [expr {[llength $driving] / 2}] ties of the pair have loads, not one"
    continue
  }
  lassign $driving side net
  if {![$net isDoNotTouch]} {
    fault "bit $bit: net [$net getName] is not dont_touch"
  }
  set register [read_register $net]
  if {$register eq ""} {
    fault "bit $bit: net [$net getName] reaches no $read_pattern register within $depth_limit cells"
    continue
  }
  set bit_value [expr {$side eq "high" ? 1 : 0}]
  set value [expr {$value | ($bit_value << $bit)}]
  puts "bit $bit: $bit_value from the tie-$side on [$net getName], read by $register"

  # Placement
  if {$stage eq "floorplan"} {
    continue
  }
  set boxes {}
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      fault "bit $bit: [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    lappend boxes [$inst getBBox]
  }
  lassign $boxes high_box low_box
  if {[$high_box yMin] != [$low_box yMin]} {
    fault "bit $bit: the pair stands in two rows"
  } elseif {[$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin]} {
    fault "bit $bit: the pair does not abut"
  } else {
    incr abutted
  }
}

if {$value != $expected} {
  fault [format "the bits read 0x%02X, not 0x%02X" $value $expected]
}
if {$stage eq "placed"} {
  puts "abutted pairs: $abutted of $bits"
}
if {$faults} {
  puts "FAIL revision block: $faults faults"
  exit 1
}
puts [format "PASS revision block: %d pairs kept%s, value 0x%02X" $bits \
  [expr {$stage eq "placed" ? ", fixed and abutted" : ""}] $value]
