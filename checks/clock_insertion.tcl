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

# MODES
# Each mode gets a timer of its own, so that no constraint of one mode is left in another. The
# modes run side by side, sharing the threads the check was given.
if {![info exists ::env(CLOCK_MODE)]} {
  set modes [need CLOCK_MODES]
  set period [need CORE_PERIOD_NS]
  foreach mode $modes {
    need_file [file join [need CLOCK_SDC_DIR] $mode.sdc]
  }
  puts "core period: CORE_PERIOD_NS = $period ns, passed to the constraints of every mode"
  puts [format "limits in every mode: insertion at most %s ns, skew at most %s ns" [need CLOCK_INSERTION_MAX] \
    [need CLOCK_SKEW_MAX]]
  set threads [expr {max(1, [sta::thread_count] / [llength $modes])}]
  set script [file normalize [info script]]
  foreach mode $modes {
    set ::env(CLOCK_MODE) $mode
    set pipe($mode) [open [list | [info nameofexecutable] -exit -no_init -threads $threads $script 2>@1] r]
  }
  unset ::env(CLOCK_MODE)
  set failed {}
  set lines {}
  foreach mode $modes {
    puts "== mode $mode: [file join $::env(CLOCK_SDC_DIR) $mode.sdc]"
    set result {}
    while {[gets $pipe($mode) line] >= 0} {
      if {[string match "RESULT *" $line]} {
        set result [lrange $line 1 end]
      } elseif {[string match FAULT* $line] || [string match FAIL* $line]} {
        puts $line
      } else {
        puts "  $line"
      }
    }
    set status [catch {close $pipe($mode)} message]
    if {[llength $result] == 6} {
      lassign $result verdict insertion plain_insertion skew plain_skew count
      set figures [format "insertion %.3f ns (underated %.3f), skew %.3f ns (underated %.3f), %d sinks" \
        $insertion $plain_insertion $skew $plain_skew $count]
    } else {
      set verdict fail
      set figures "not judged"
    }
    if {$status} {
      set verdict fail
    }
    if {$verdict ne "pass"} {
      lappend failed $mode
      set verdict FAIL
    }
    lappend lines "mode $mode: $figures; $verdict"
  }
  foreach line $lines {
    puts $line
  }
  if {[llength $failed]} {
    puts "FAIL clock insertion in mode [join $failed {, }] of [join $modes {, }], core period $period ns"
    exit 1
  }
  puts "PASS clock insertion in every mode: [join $modes {, }], core period $period ns"
  exit 0
}

set mode $::env(CLOCK_MODE)
proc fault {message} {
  puts "FAULT $message, in mode $::mode"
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
# The mode's constraints read CORE_PERIOD_NS from the environment, which the check hands on. In the
# functional modes clk_half starts at its buffer, so its registers are not counted here.
set sdc [need_file [file join [need CLOCK_SDC_DIR] $mode.sdc]]
need CORE_PERIOD_NS
if {[catch {read_sdc $sdc} message]} {
  fault "the constraints $sdc can not be read: $message"
}
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk_core]] != 1} {
  fault "the constraints define no clock clk_core"
}
# test_mode selects the clock muxes: at 1 they put every register on clk_core.
set test_port [get_ports -quiet test_mode]
if {[llength $test_port] != 1} {
  fault "the layout has no port test_mode"
}
set test_mode [sta::pin_sim_logic_value [sta::get_port_pin $test_port]]
if {$test_mode ni {0 1}} {
  fault "test_mode is fixed by no case analysis"
}
puts [format "constraints: %s, clk_core period %.3f ns with CORE_PERIOD_NS = %s ns, test_mode %s" $sdc \
  [get_property [get_clocks clk_core] period] $::env(CORE_PERIOD_NS) $test_mode]

# Sign-off's 5% derates are set here whatever the constraints hold, so that the judged figure
# always carries them, with the common-path credit below.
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
# A spare flop's clock pin, which a tie cell holds, belongs to no tree and is only counted.
set expected {}
set elsewhere {}
set tied 0
foreach pin $pins {
  set name [get_full_name $pin]
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {"clk_core" in [lmap found [get_property $pin clocks] {get_name $found}]} {
    dict set expected $name 1
  } elseif {[string match spare_* $name] && [llength $drivers] == 1 &&
            [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    incr tied
  } else {
    dict set elsewhere $name 1
  }
}
set others [dict size $elsewhere]
if {[dict size $expected] == 0} {
  fault "no register or SRAM is clocked by clk_core"
}

# TREE WALK
# The walk starts at the clock's port and passes pads, buffers, inverters, clock gates and clock
# muxes. A mux passes on the input that the mode's case analysis selects, read from the logic
# value of its select pin: a branch into the selected input goes on and must carry clk_core at the
# output, a branch into the other input ends there. A mux whose select has no constant value in
# the mode can not be judged. In a test mode every mux must select clk_core. Any other cell on the
# clock nets stops the walk, since its delays could not be split into a common and a private part.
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
set deselected {}
set leaving {}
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
      set carried [lmap found [get_property $object($name) clocks] {get_name $found}]
      if {[llength $carried] > 1} {
        fault "$name carries [join $carried {, }], so its arrivals can not be split by clock"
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
    # An output pad takes the clock off the chip through its pad pin, and the branch ends at the
    # port, which is no sink.
    if {$kind eq "pad" && [llength $outputs] == 0} {
      set ports {}
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [[$other getMTerm] getIoType] eq "INOUT" && [$other getNet] ne "NULL"} {
          lappend ports {*}[lmap term [[$other getNet] getBTerms] {$term getName}]
        }
      }
      if {[llength $ports] == 1} {
        lappend leaving "[lindex $ports 0] ([$inst getName])"
        continue
      }
    }
    if {[llength $outputs] != 1} {
      fault "$cell [$inst getName] on the clk_core tree drives [llength $outputs] nets"
    }
    set output [lindex $outputs 0]
    set child [sta_name $inst [[$output getMTerm] getName]]
    if {$kind eq "mux"} {
      set select [sta_name $inst S]
      set value [sta::pin_sim_logic_value $object($select)]
      if {$value ni {0 1}} {
        fault "the select $select of the clock mux on the clk_core tree is fixed by no case analysis"
      }
      if {$pin ne "A$value"} {
        if {$test_mode} {
          fault "the clock mux [$inst getName] selects A$value, not clk_core on $pin, in a test mode"
        }
        lappend deselected [$inst getName]
        continue
      }
    }
    set carried [lmap found [get_property $object($child) clocks] {get_name $found}]
    if {"clk_core" ni $carried} {
      fault "clk_core stops at $cell $child"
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
# PARASITICS OF THE TREE
# Every net that a tree cell drives must be annotated in full from the SPEF. A SPEF of another
# layout, or one missing nets, leaves some unannotated or partly so, and the timer would judge
# those nets with no wire at all.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      dict set unannotated $name 1
    }
  }
  set bare [lmap name [lrange $nodes 1 end] {
    if {![dict exists $unannotated $name]} continue
    set name
  }]
  if {[llength $bare]} {
    fault "the parasitics $spef do not match the layout: [llength $bare] clk_core tree nets are not\
      annotated in full, for example the nets driven by [lrange $bare 0 4]"
  }
}

# In a test mode a clock pin off clk_core is one that no mux put on it.
if {$test_mode && $others} {
  fault "$others register and SRAM clock pins are not on clk_core in a test mode,\
    for example [lrange [dict keys $elsewhere] 0 4]"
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
# Clock reconvergence pessimism removal: two sinks share the path from the port to the node where
# their branches part, and that path can not be late for one and early for the other at once. The
# derates put a late-minus-early difference on it, which is given back as the pair's credit.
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

# Spread without credit
set insertion_max [tcl::mathfunc::max {*}[lmap name $sinks {set late($name)}]]
set derated_min [tcl::mathfunc::min {*}[lmap name $sinks {set early($name)}]]
set derated_spread [expr {$insertion_max - $derated_min}]
set latest_sink [lindex $by_late 0]

# UNDERATED
# The same figures with no derate at all, by the same walk and credit, shown beside the judged
# ones and not judged.
array set judged_late [array get late]
array set judged_early [array get early]
array set judged_credit [array get credit]
unset_timing_derate
foreach name [concat [lrange $nodes 1 end] $sinks] {
  set late($name) [arrival $name max]
  set early($name) [arrival $name min]
}
foreach name $nodes {
  set credit($name) [expr {$late($name) - $early($name)}]
}
set plain_max [tcl::mathfunc::max {*}[lmap name $sinks {set late($name)}]]
set plain_min [tcl::mathfunc::min {*}[lmap name $sinks {set early($name)}]]
set plain_spread [expr {$plain_max - $plain_min}]
lassign [worst_pair every] plain_skew plain_skew_late plain_skew_early plain_divergence
array set late [array get judged_late]
array set early [array get judged_early]
array set credit [array get judged_credit]

# REPORT
set insertion_limit [need CLOCK_INSERTION_MAX]
set skew_limit [need CLOCK_SKEW_MAX]
set counts [lmap {kind label} {pad pads buffer buffers inverter inverters gate {clock gates} mux {clock muxes}} {
  format "%s %d" $label [expr {[info exists kinds($kind)] ? $kinds($kind) : 0}]
}]
puts "clock pins of clk_core: [llength $sinks] (with $macros on SRAMs), all reached from $root;\
  on other clocks or none: $others; spare flops held by tie cells: $tied"
puts "tree cells: [join $counts {, }] passing clk_core; [llength $deselected] branches end at clock muxes\
  that select their other input"
if {[llength $leaving]} {
  puts "clk_core leaves the chip, not judged, at [join $leaving {, }]"
}
puts [format "insertion max %.3f ns (underated %.3f) at %s, late, with the %.2f derate" $insertion_max $plain_max \
  $latest_sink $derate_late]
puts [format "skew %.3f ns judged (underated %.3f), with the %.2f late and %.2f early derates on cell and net\
  delay and common-path credit, over every pair of sinks" $skew $plain_skew $derate_late $derate_early]
puts [format "skew pair: late %s (%.3f ns), early %s (%.3f ns)" $skew_late $late($skew_late) $skew_early \
  $early($skew_early)]
puts [format "skew divergence at %s, credit %.3f ns (late %.3f, early %.3f): the pair's common path is\
  counted once, at its late arrival, on both sides" $divergence $credit($divergence) \
  $late($divergence) $early($divergence)]
puts [format "skew underated pair: late %s, early %s, divergence at %s" $plain_skew_late $plain_skew_early \
  $plain_divergence]
puts [format "derated spread %.3f ns (underated %.3f) from the earliest early arrival to the latest late one,\
  without credit, not judged" $derated_spread $plain_spread]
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
  puts "FAULT skew cross-check: the tree walk and the pairwise search disagree, in mode $mode"
  incr faults
}
if {$insertion_max > $insertion_limit} {
  puts [format "FAULT insertion %.3f ns is over %.3f ns, in mode %s" $insertion_max $insertion_limit $mode]
  incr faults
}
if {$skew > $skew_limit} {
  puts [format "FAULT skew %.3f ns is over %.3f ns, in mode %s" $skew $skew_limit $mode]
  incr faults
}
# The driver reads this line: verdict, insertion, underated insertion, skew, underated skew, sinks.
puts [format "RESULT %s %.6f %.6f %.6f %.6f %d" [expr {$faults ? "fail" : "pass"}] $insertion_max $plain_max \
  $skew $plain_skew [llength $sinks]]
exit [expr {$faults ? 1 : 0}]
