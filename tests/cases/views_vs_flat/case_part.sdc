# ============================================================================
# case_part.sdc
# Constraints of the test partition for its timing models
# ============================================================================

# Times in ps. SIGNOFF_MODE picks the period, as in the slice's own SDC.
# There is no port driver, as for every timing model.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set period [expr {$mode eq "func" ? 889 : 10000}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_load 5 [all_outputs]
set_input_delay  -clock clk -max [expr {0.4 * $period}] [get_ports d]
set_input_delay  -clock clk -min 0                      [get_ports d]
set_output_delay -clock clk -max [expr {0.4 * $period}] [get_ports q]
set_output_delay -clock clk -min 0                      [get_ports q]
