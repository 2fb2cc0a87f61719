# PERIODS
# The tester drives all three clock pads at 25 MHz in scan shift and capture.
if {$navelwort_mode in {shift capture}} {
  set clk_period 40.0
  set ch_clk_period 40.0
  set tck_period 40.0
} else {
  set clk_period 8.68
  set ch_clk_period 34.72
  set tck_period 50.0
}

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# CHANNEL CLOCK
create_clock -name ch_clk -period $ch_clk_period [get_ports ch_clk]

# TEST CLOCK
# The TAP's falling-edge stages hang on tck_clock, an XNOR with test_mode.
# Case analysis on test_mode leaves it a plain inverter (or a buffer in scan
# test), so the timer derives the inverted clock itself.
create_clock -name tck -period $tck_period [get_ports tck]

# FORWARDED OUTPUT CLOCK
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 4 [get_ports out_clk]

# UNCERTAINTY
# Setup takes three percent of each period, rounded up to the picosecond.
set periods [list clk $clk_period ch_clk $ch_clk_period tck $tck_period out_clk [expr {4 * $clk_period}]]
foreach {clock period} $periods {
  set_clock_uncertainty -setup [expr {ceil(30.0 * $period - 1e-6) / 1000.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# PROPAGATION
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
