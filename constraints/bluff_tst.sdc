set functional [expr {$mode in {func mbist}}]

# SPEED GRADE
# The core period is the speed grade's, from CORE_PERIOD_NS: sign-off's configuration sets it in
# each mode, and the flow and the project's own checks set it in the environment. The setup
# uncertainties are the specification's numbers for each grade, written out, since 3% of the
# period computed here falls just under them.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set: give the core period of the speed grade in ns"
}
switch -exact -- $::env(CORE_PERIOD_NS) {
  6.666 { set grade_uncertainty {0.2 0.4} }
  7.407 { set grade_uncertainty {0.2223 0.4445} }
  default { error "CORE_PERIOD_NS = $::env(CORE_PERIOD_NS) is no speed grade: 6.666 (150 MHz) or 7.407 (135 MHz)" }
}
set half_uncertainty [lindex $grade_uncertainty 1]
if {$functional} {
  set core_period $::env(CORE_PERIOD_NS)
  set core_uncertainty [lindex $grade_uncertainty 0]
} else {
  set core_period 40.0
  set core_uncertainty 1.2
}

# MODE
if {$functional} {
  # In functional and MBIST modes every clock comes from its own pad and every reset from its
  # synchronizer.
  set_case_analysis 0 [get_ports test_mode]
  # Scan shift is off outside the test modes.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # In the test modes the clock muxes put every register on clk_core, and resets come straight
  # from rst_n.
  set_case_analysis 1 [get_ports test_mode]
  if {$mode eq "shift"} {
    # In shift mode every scan flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # In capture mode every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# CORE CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# HALF-RATE CLOCK
# clk_half is named on the buffer behind the trig_clk pad register, because the tree builder fails
# on a generated clock at a register's own output. No register is clocked by it, and the buffer's
# net to the pad is kept out of tree building. In the test modes the pad register is a scan flop.
set half_pin [get_pins u_core.u_kit_cells.u_half_buffer/X]
if {$functional} {
  create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_pin
  set_clock_uncertainty -setup $half_uncertainty [get_clocks clk_half]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_half]
}

# HIT LINKS
set hit_clocks {}
foreach view {x y} {
  foreach layer {0 1 2 3} {
    set port hit_${view}${layer}
    if {$functional} {
      create_clock -name ${port}_clk -period 10.0 [get_ports ${port}_clk]
      set_clock_uncertainty -setup 0.3 [get_clocks ${port}_clk]
      set_clock_uncertainty -hold 0.05 [get_clocks ${port}_clk]
      set_input_delay -clock ${port}_clk -max 4.5 [get_ports ${port}_data*]
      set_input_delay -clock ${port}_clk -min 0.0 [get_ports ${port}_data*]
      lappend hit_clocks ${port}_clk
    } else {
      # Test ports take a fifth of the test clock period on each side.
      set_input_delay -clock clk_core -max [expr {0.2 * $core_period}] [get_ports ${port}_data*]
      set_input_delay -clock clk_core -min 0.0 [get_ports ${port}_data*]
    }
  }
}

# TRIGGER
set trigger_outputs [get_ports {trig_req trig_data*}]
set_load 10.0 [get_ports trig_clk]
set_load 10.0 $trigger_outputs
if {$functional} {
  create_generated_clock -name trig_clk -source $half_pin -master_clock clk_half -divide_by 1 [get_ports trig_clk]
  set_clock_uncertainty -setup $half_uncertainty [get_clocks trig_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks trig_clk]
  set_output_delay -clock trig_clk -max 6.0 $trigger_outputs
  set_output_delay -clock trig_clk -min 0.0 $trigger_outputs

  # The trigger outputs load on the clk_core edge that raises trig_clk, and the board takes them
  # on the next trig_clk edge, two core cycles later. Hold is checked against the launching edge.
  set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks trig_clk]
  set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks trig_clk]
} else {
  set_output_delay -clock clk_core -max [expr {0.2 * $core_period}] [get_ports {trig_clk trig_req trig_data*}]
  set_output_delay -clock clk_core -min 0.0 [get_ports {trig_clk trig_req trig_data*}]
}

# SPI
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
# The SPI master sits on the same board; 5 pF stays within the tri-state pad's tables.
set_load 5.0 [get_ports spi_miso]
if {$functional} {
  create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
  set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
  set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
  set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
  set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
  set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
} else {
  set_input_delay -clock clk_core -max [expr {0.2 * $core_period}] $spi_inputs
  set_input_delay -clock clk_core -min 0.0 $spi_inputs
  set_output_delay -clock clk_core -max [expr {0.2 * $core_period}] [get_ports spi_miso]
  set_output_delay -clock clk_core -min 0.0 [get_ports spi_miso]
}

# RESET
# rst_n is asynchronous in every mode. Its paths to the reset pins are bounded to one core
# period, with no hold check, so that the release reaches every synchronizer within a cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
if {$functional} {
  set core_clocks [get_clocks clk_core]

  # Link FIFO words and pointers cross to clk_core through synchronizers. The bound of one
  # core period keeps the Gray pointer bits within one sampling edge of each other.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $hit_clocks] -to $core_clocks
  set_false_path -hold -from [get_clocks $hit_clocks] -to $core_clocks

  # Read pointers and link soft resets cross back to each link clock through synchronizers.
  set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks $hit_clocks]
  set_false_path -hold -from $core_clocks -to [get_clocks $hit_clocks]

  # SPI writes reach clk_core by a toggle handshake, with the data held until the next toggle.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to $core_clocks
  set_false_path -hold -from [get_clocks spi_sclk] -to $core_clocks

  # The read holding register is loaded by clk_core and stands still while spi_sclk shifts it out.
  set_max_delay $core_period -ignore_clock_latency -from $core_clocks -to [get_clocks spi_sclk]
  set_false_path -hold -from $core_clocks -to [get_clocks spi_sclk]
}

# DRIVERS AND LIMITS
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
