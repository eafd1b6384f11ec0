proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  return $path
}

# LAYOUT
foreach lef [need CLOCK_LEFS] {
  read_lef [need_file $lef]
}
foreach lib [need CLOCK_LIBS] {
  read_liberty [need_file $lib]
}
read_def [need_file [need CLOCK_DEF]]

# CONSTRAINTS
# clk_half starts at its buffer, so its registers are not counted here.
read_sdc [need_file [need CLOCK_SDC]]
set_propagated_clock [all_clocks]

# PARASITICS
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
source [need_file [need CLOCK_RC]]
if {$spef ne ""} {
  read_spef [need_file $spef]
  puts "parasitics: $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file [need_file [need CLOCK_RCX_RULES]]
  puts "parasitics: extracted from the routed wires with [file tail $::env(CLOCK_RCX_RULES)]"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, since the layout has no routed wire"
}

# CLOCK PINS
set clock [get_clocks clk_core]
set pins [all_registers -clock_pins]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *CLK $name] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/$name]
      incr macros
    }
  }
}
set pins [lsort -unique $pins]
if {[llength $pins] == 0} {
  puts "FAIL the layout has no register"
  exit 1
}

# LATENCY
# Every register and SRAM takes the rising edge, so the rising arrival is the insertion delay. A
# falling arrival well ahead of the rising one marks an inverted clock.
set period [get_property $clock period]

# Late and early arrivals, worst first
proc arrivals {pins period} {
  set late {}
  set early {}
  set unclocked {}
  set inverted {}
  set others 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set names [lmap found [get_property $pin clocks] {get_name $found}]
    if {[llength $names] == 0} {
      lappend unclocked $name
      continue
    }
    if {"clk_core" ni $names} {
      if {[string match */u_macro/* $name]} {
        lappend unclocked $name
      }
      incr others
      continue
    }
    set maximum [get_property $pin arrival_max_rise]
    set minimum [get_property $pin arrival_min_rise]
    if {![string is double -strict $maximum] || ![string is double -strict $minimum] || $maximum > 1e20} {
      lappend unclocked $name
      continue
    }
    if {[get_property $pin arrival_max_fall] < $maximum - $period / 4} {
      lappend inverted $name
      continue
    }
    lappend late [list $maximum $name]
    lappend early [list $minimum $name]
  }
  if {[llength $inverted]} {
    puts "FAIL [llength $inverted] clock pins see an inverted clk_core, which this check does not judge, for example [lrange $inverted 0 4]"
    exit 1
  }
  if {[llength $unclocked]} {
    puts "FAIL [llength $unclocked] clock pins of registers or SRAMs get no clk_core arrival, for example [lrange $unclocked 0 4]"
    exit 1
  }
  if {[llength $late] == 0} {
    puts "FAIL no register or SRAM is clocked by clk_core"
    exit 1
  }
  set ::others $others
  return [list [lsort -real -index 0 -decreasing $late] [lsort -real -index 0 -increasing $early]]
}

# Insertion is judged with the constraints' 1.05 late derate and skew without the derates. With
# them the spread would also hold a tenth of the insertion delay, which sign-off's slack check
# already charges to the timed paths.
lassign [arrivals $pins $period] late early
set insertion_max [lindex $late 0 0]
set derated_min [lindex $early 0 0]
set derated_skew [expr {$insertion_max - $derated_min}]
unset_timing_derate
lassign [arrivals $pins $period] tree_late tree_early
set tree_max [lindex $tree_late 0 0]
set insertion_min [lindex $tree_early 0 0]
# The skew spans every sink of the tree, not only the pairs on timed paths.
set skew [expr {$tree_max - $insertion_min}]
set others $::others
set insertion_limit [need CLOCK_INSERTION_MAX]
set skew_limit [need CLOCK_SKEW_MAX]

puts "clock pins of clk_core: [llength $late] (with $macros on SRAMs); on other clocks: $others"
puts [format "insertion max %.3f ns at %s, late, with the 1.05 derate" $insertion_max [lindex $late 0 1]]
puts [format "tree arrivals %.3f to %.3f ns without the derates" $insertion_min $tree_max]
puts [format "skew          %.3f ns between %s and %s, without the derates" $skew [lindex $tree_early 0 1] \
  [lindex $tree_late 0 1]]
puts [format "derated spread %.3f ns from the earliest early arrival (0.95) to the latest late one (1.05), not judged" \
  $derated_skew]
foreach entry [lrange $tree_late 0 4] {
  puts [format "  late  %.3f %s" {*}$entry]
}
foreach entry [lrange $tree_early 0 4] {
  puts [format "  early %.3f %s" {*}$entry]
}
report_clock_latency -clocks clk_core -digits 3

set faults 0
if {$insertion_max > $insertion_limit} {
  puts [format "FAULT insertion %.3f ns is over %.3f ns" $insertion_max $insertion_limit]
  incr faults
}
if {$skew > $skew_limit} {
  puts [format "FAULT skew %.3f ns is over %.3f ns" $skew $skew_limit]
  incr faults
}
if {$faults} {
  puts "FAIL clock insertion"
  exit 1
}
puts "PASS clock insertion"
