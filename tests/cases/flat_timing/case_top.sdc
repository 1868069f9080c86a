# ============================================================================
# case_top.sdc
# Constraints of the flat timing test case
# ============================================================================

# Times in ps. SIGNOFF_MODE picks the period, as in the slice's own SDC.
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports din]
set_input_delay  -clock clk -max 300 [get_ports din]
set_input_delay  -clock clk -min 150 [get_ports din]
set_output_delay -clock clk -max 300 [get_ports dout]
set_output_delay -clock clk -min 0   [get_ports dout]
