source $::env(FLOW_DIR)/spare_flops.tcl

# The constraints are read again, because port budgets follow the built tree.
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# CLOCK ROUTING RULE
# The rule is set after repair, which may rebuild these nets.
create_ndr -name clock_double -width *2 -spacing *2
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [string match sg13g2_*df* [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr ruled
  }
}
puts "clock nets at double width and spacing: $ruled"
