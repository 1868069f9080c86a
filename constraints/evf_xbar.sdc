# ============================================================================
# evf_xbar.sdc
# Crossbar partition constraints, functional and shift modes
# ============================================================================

# Times in ps, loads in fF. SIGNOFF_MODE picks the mode (default func), and
# SDC_TIMING_MODEL leaves the port drivers out for write_timing_model.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "evf_xbar.sdc: unknown mode $mode" }
set timing_model [expr {[info exists ::env(SDC_TIMING_MODEL)] && $::env(SDC_TIMING_MODEL)}]

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
set clk_period [expr {$mode eq "func" ? 889 : 10000}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
if {$mode eq "shift"} {
    # Shift mode holds the scan enable high, so every flop loads its scan input
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional mode holds the scan enable low. It is static in operation,
    # and its fan-out tree is timed at 10 ns in shift mode.
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set_load 5 [all_outputs]
if {!$timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port is a flop on both sides of the boundary, with a top station or
# pipeline flop a channel away. Each side gets 40% of the period outside the
# partition (356 ps at 889 ps, 4000 ps in shift), which leaves 533 ps for the
# flop and its wire to the pin inside.
source /opt/signoff/sdc.tcl
set core_clock  [at_mean_arrival clk]
set port_budget [expr {0.4 * $clk_period}]

set_input_delay  {*}$core_clock -max $port_budget [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -min 0            [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $port_budget [all_outputs]
set_output_delay {*}$core_clock -min 0            [all_outputs]
