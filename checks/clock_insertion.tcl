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

proc fault {message} {
  puts "FAULT $message"
  puts "FAIL clock insertion"
  exit 1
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

# Sign-off's 5% derates are set here whatever the constraints hold, so that the judged figure
# always carries them.
set derate_late 1.05
set derate_early 0.95
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -late $kind $derate_late
  set_timing_derate -early $kind $derate_early
}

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
# Every register and SRAM clock pin that the timer puts on clk_core must be reached by the tree walk.
set clock [get_clocks clk_core]
set pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *CLK $name] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/$name]
    }
  }
}
set expected {}
set others 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {"clk_core" in [lmap found [get_property $pin clocks] {get_name $found}]} {
    dict set expected $name 1
  } else {
    incr others
  }
}
if {[dict size $expected] == 0} {
  puts "FAIL no register or SRAM is clocked by clk_core"
  exit 1
}

# TREE WALK
# The walk starts at the clock's port and passes pads, buffers, inverters and clock gates. A clock
# mux whose output carries no clk_core is deselected by case analysis and ends its branch. Any
# other cell on the clock nets stops the walk, since its delays could not be split into a common
# and a private part.
proc sta_name {inst pin} {
  set found [get_pins -quiet [$inst getName]/$pin]
  if {[llength $found] != 1} {
    fault "the timer does not know the pin [$inst getName]/$pin"
  }
  set name [get_full_name $found]
  set ::object($name) $found
  return $name
}

set source [lindex [get_property $clock sources] 0]
set root [get_full_name $source]
set object($root) $source
set root_term [$block findBTerm $root]
if {$root_term eq "NULL" || [$root_term getNet] eq "NULL"} {
  fault "clk_core has no source port in the layout"
}
set parity($root) 0
set nodes [list $root]
set queue [list [list $root [$root_term getNet]]]
set sinks {}
set macros 0
set deselected 0
array set kinds {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry node net
  set children($node) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]

    # The bond pad on the port's net is bare metal with no timing view.
    if {[string match COVER* [$master getType]]} {
      continue
    }
    set name [sta_name $inst $pin]
    if {[info exists seen($name)]} {
      fault "$name is reached twice, so the clock nets do not form a tree"
    }
    set seen($name) 1

    # Sinks
    if {[dict exists $expected $name] || [$master isBlock]} {
      if {![dict exists $expected $name]} {
        fault "$name hangs on the clk_core tree but gets no clk_core arrival"
      }
      set parity($name) $parity($node)
      set parent($name) $node
      lappend children($node) $name
      lappend sinks $name
      if {[$master isBlock]} {
        incr macros
      }
      continue
    }

    # Cells in the tree
    set library [get_lib_cells -quiet */$cell]
    set kind ""
    if {[string match sg13g2_*lgcp_* $cell] && $pin eq "CLK"} {
      set kind gate
    } elseif {[string match sg13g2_mux2_* $cell] && $pin in {A0 A1}} {
      set kind mux
    } elseif {[string match PAD* [$master getType]]} {
      set kind pad
    } elseif {[llength $library] && [get_property [lindex $library 0] is_buffer]} {
      set kind buffer
    } elseif {[llength $library] && [get_property [lindex $library 0] is_inverter]} {
      set kind inverter
    } else {
      fault "unknown cell kind $cell at $name on the clk_core tree"
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend outputs $output
      }
    }
    if {[llength $outputs] != 1} {
      fault "$cell [$inst getName] on the clk_core tree drives [llength $outputs] nets"
    }
    set output [lindex $outputs 0]
    set child [sta_name $inst [[$output getMTerm] getName]]
    set carried [lmap found [get_property $object($child) clocks] {get_name $found}]
    if {"clk_core" ni $carried} {
      if {$kind ne "mux"} {
        fault "clk_core stops at $cell $child"
      }
      incr deselected
      continue
    }
    if {[llength $carried] > 1} {
      fault "$child carries [join $carried {, }], so its arrivals can not be split by clock"
    }
    incr kinds($kind)
    set parent($child) $node
    lappend children($node) $child
    set parity($child) [expr {($parity($node) + ($kind eq "inverter")) % 2}]
    lappend nodes $child
    lappend queue [list $child [$output getNet]]
  }
}
set missing [lmap name [dict keys $expected] {
  if {[info exists seen($name)]} continue
  set name
}]
if {[llength $missing]} {
  fault "[llength $missing] clk_core clock pins are not reached from $root through the tree,\
    for example [lrange $missing 0 4]"
}
set inverted [lmap name $sinks {
  if {!$parity($name)} continue
  set name
}]
if {[llength $inverted]} {
  fault "[llength $inverted] clock pins see an inverted clk_core, which this check does not judge,\
    for example [lrange $inverted 0 4]"
}

# ARRIVALS
# Every sink takes the rising edge, so a node behind an odd number of inverters is read on its
# falling arrival.
proc arrival {name bound} {
  set edge [expr {$::parity($name) ? "fall" : "rise"}]
  set value [get_property $::object($name) arrival_${bound}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fault "$name gets no clk_core arrival"
  }
  return $value
}

# The source port is ideal, and its arrival is zero on both sides.
set late($root) 0.0
set early($root) 0.0
foreach name [concat [lrange $nodes 1 end] $sinks] {
  set late($name) [arrival $name max]
  set early($name) [arrival $name min]
}
foreach name $nodes {
  set credit($name) [expr {$late($name) - $early($name)}]
}

# COMMON-PATH CREDIT
# Worst pair below each branching node: the latest late arrival of one child subtree against the
# earliest early arrival of another, less the node's own late-minus-early difference.
proc worst_pair {selected} {
  upvar 1 $selected chosen
  set worst ""
  foreach node [lreverse $::nodes] {
    set latest {}
    set earliest {}
    foreach child $::children($node) {
      set below ""
      if {[info exists ::summary($child)]} {
        set below $::summary($child)
      } elseif {[info exists chosen($child)]} {
        set below [list $::late($child) $child $::early($child) $child]
      }
      if {$below ne ""} {
        lappend latest [list [lindex $below 0] [lindex $below 1] $child]
        lappend earliest [list [lindex $below 2] [lindex $below 3] $child]
      }
    }
    if {[llength $latest] == 0} {
      continue
    }
    set latest [lsort -real -decreasing -index 0 $latest]
    set earliest [lsort -real -increasing -index 0 $earliest]
    set ::summary($node) [list {*}[lrange [lindex $latest 0] 0 1] {*}[lrange [lindex $earliest 0] 0 1]]
    if {[llength $latest] < 2} {
      continue
    }
    foreach first [lrange $latest 0 1] {
      foreach second [lrange $earliest 0 1] {
        if {[lindex $first 2] eq [lindex $second 2]} {
          continue
        }
        set value [expr {[lindex $first 0] - [lindex $second 0] - $::credit($node)}]
        if {$worst eq "" || $value > [lindex $worst 0]} {
          set worst [list $value [lindex $first 1] [lindex $second 1] $node]
        }
      }
    }
  }
  array unset ::summary
  return $worst
}

# Direct pairwise search, used on a subset to cross-check the walk
proc brute_pair {sinks} {
  foreach sink $sinks {
    set chain [list $::parent($sink)]
    while {[info exists ::parent([lindex $chain end])]} {
      lappend chain $::parent([lindex $chain end])
    }
    set chains($sink) $chain
    set above($sink) [dict create {*}[concat {*}[lmap node $chain {list $node 1}]]]
  }
  set worst ""
  foreach first $sinks {
    foreach second $sinks {
      if {$first eq $second} {
        continue
      }
      foreach node $chains($first) {
        if {[dict exists $above($second) $node]} {
          break
        }
      }
      set value [expr {$::late($first) - $::early($second) - $::credit($node)}]
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set worst [list $value $first $second $node]
      }
    }
  }
  return $worst
}

foreach name $sinks {
  set every($name) 1
}
set judged [worst_pair every]
if {$judged eq ""} {
  fault "the clk_core tree has fewer than two sinks"
}
lassign $judged skew skew_late skew_early divergence

# Cross-check on the pair found, the forty latest and earliest sinks and an even spread of the rest
set by_late [lmap entry [lsort -real -decreasing -index 0 [lmap name $sinks {list $late($name) $name}]] {
  lindex $entry 1
}]
set by_early [lmap entry [lsort -real -increasing -index 0 [lmap name $sinks {list $early($name) $name}]] {
  lindex $entry 1
}]
set subset [list $skew_late $skew_early {*}[lrange $by_late 0 39] {*}[lrange $by_early 0 39]]
set step [expr {max(1, [llength $sinks] / 500)}]
for {set index 0} {$index < [llength $sinks]} {incr index $step} {
  lappend subset [lindex $sinks $index]
}
set subset [lsort -unique $subset]
foreach name $subset {
  set some($name) 1
}
set walked [worst_pair some]
set direct [brute_pair $subset]
set agreement [expr {abs([lindex $walked 0] - [lindex $direct 0]) < 1e-9 && abs([lindex $direct 0] - $skew) < 1e-9}]

# Spread without credit, and without derates
set insertion_max [tcl::mathfunc::max {*}[lmap name $sinks {set late($name)}]]
set derated_min [tcl::mathfunc::min {*}[lmap name $sinks {set early($name)}]]
set derated_spread [expr {$insertion_max - $derated_min}]
set latest_sink [lindex $by_late 0]
unset_timing_derate
foreach name $sinks {
  set plain_late($name) [arrival $name max]
  set plain_early($name) [arrival $name min]
}
set plain_max [tcl::mathfunc::max {*}[lmap name $sinks {set plain_late($name)}]]
set plain_min [tcl::mathfunc::min {*}[lmap name $sinks {set plain_early($name)}]]
set plain_skew [expr {$plain_max - $plain_min}]

# REPORT
set insertion_limit [need CLOCK_INSERTION_MAX]
set skew_limit [need CLOCK_SKEW_MAX]
set counts [lmap {kind label} {pad pads buffer buffers inverter inverters gate {clock gates}} {
  format "%s %d" $label [expr {[info exists kinds($kind)] ? $kinds($kind) : 0}]
}]
puts "clock pins of clk_core: [llength $sinks] (with $macros on SRAMs), all reached from $root;\
  on other clocks: $others"
puts "tree cells: [join $counts {, }]; $deselected branches end at deselected clock muxes"
puts [format "insertion max %.3f ns at %s, late, with the %.2f derate" $insertion_max $latest_sink $derate_late]
puts [format "skew %.3f ns judged, with the %.2f and %.2f derates and common-path credit, over every pair of sinks" \
  $skew $derate_late $derate_early]
puts [format "skew pair: late %s (%.3f ns), early %s (%.3f ns)" $skew_late $late($skew_late) $skew_early \
  $early($skew_early)]
puts [format "skew divergence at %s, credit %.3f ns (late %.3f, early %.3f)" $divergence $credit($divergence) \
  $late($divergence) $early($divergence)]
puts [format "skew %.3f ns underated, arrivals %.3f to %.3f ns, not judged" $plain_skew $plain_min $plain_max]
puts [format "derated spread %.3f ns from the earliest early arrival to the latest late one, without credit,\
  not judged" $derated_spread]
puts [format "skew cross-check on %d sinks: walk %.6f ns, pairwise %.6f ns (%s to %s at %s)" [llength $subset] \
  [lindex $walked 0] [lindex $direct 0] {*}[lrange $direct 1 3]]
foreach name [lrange $by_late 0 4] {
  puts [format "  late  %.3f %s" $late($name) $name]
}
foreach name [lrange $by_early 0 4] {
  puts [format "  early %.3f %s" $early($name) $name]
}

set faults 0
if {!$agreement} {
  puts "FAULT skew cross-check: the tree walk and the pairwise search disagree"
  incr faults
}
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
