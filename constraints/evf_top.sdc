# ============================================================================
# evf_top.sdc
# Slice top constraints, functional and shift modes
# ============================================================================

# Times in ps, loads in fF. SIGNOFF_MODE picks the mode (default func), and
# SDC_TIMING_MODEL leaves the port drivers out for write_timing_model.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "evf_top.sdc: unknown mode $mode" }
set timing_model [expr {[info exists ::env(SDC_TIMING_MODEL)] && $::env(SDC_TIMING_MODEL)}]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set clk_period  [expr {$mode eq "func" ? 889 : 10000}]
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------
# Acknowledge, status and read data enter the pclk domain through two-flop
# synchronizers or are held by the handshake, so one core period bounds them
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Requests, table words and register data enter the core domain the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The clocks are asynchronous, so these crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The clocks are asynchronous, so these crossings have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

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

# The store SRAMs have a typical view only, so they take twice the cell derate
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set_load 5  [all_outputs]
set_load 10 [get_ports xs_* -filter "direction == output"]
if {!$timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
set evaluator_in   [get_ports ev*  -filter "direction == input"]
set evaluator_out  [get_ports ev*  -filter "direction == output"]
set time_out       [get_ports time_*]
set link_in        [get_ports xs_* -filter "direction == input"]
set link_out       [get_ports xs_* -filter "direction == output"]
set apb_in         [concat [get_ports apb_* -filter "direction == input"] [get_ports presetn]]
set apb_out        [get_ports apb_* -filter "direction == output"]
set core_in        [get_ports {rst_n scan_en}]
set core_out       {}

# Scan chain 24 runs on pclk, chains 0 to 23 on clk
for {set chain 0} {$chain < 25} {incr chain} {
    if {$chain == 24} {
        lappend apb_in  {*}[get_ports "scan_in\[$chain\]"]
        lappend apb_out {*}[get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_in  {*}[get_ports "scan_in\[$chain\]"]
        lappend core_out {*}[get_ports "scan_out\[$chain\]"]
    }
}

# ---------------------------------------------------------------------------
# Constant event bits
# ---------------------------------------------------------------------------
# A released event carries zeros in bits 29 to 23 and 5 to 0, which the
# tiles drive from tie cells. The tiles' timing models have no arc to these
# pins, so they are held at their constant here, where the timer would
# otherwise report them as unconstrained endpoints.
set constant_bits {}
for {set evaluator 0} {$evaluator < 8} {incr evaluator} {
    foreach bit {0 1 2 3 4 5 23 24 25 26 27 28 29} {
        lappend constant_bits "ev${evaluator}_out_data\[$bit\]"
    }
}
set_case_analysis 0 [get_ports $constant_bits]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# In shift mode every port takes 40% of its 10 ns clock. In functional mode
# the evaluator and time ports take 356 ps, the link 445 ps, APB 4 ns, and
# the rest 40% of their clock's period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set core_budget  [expr {0.4 * $clk_period}]
set apb_budget   [expr {0.4 * $pclk_period}]
set evaluator_budget [expr {$mode eq "func" ? 356 : $core_budget}]
set link_budget      [expr {$mode eq "func" ? 445 : $core_budget}]

set_input_delay  {*}$core_clock -max $evaluator_budget $evaluator_in
set_input_delay  {*}$core_clock -min 0                 $evaluator_in
set_output_delay {*}$core_clock -max $evaluator_budget [concat $evaluator_out $time_out]
set_output_delay {*}$core_clock -min 0                 [concat $evaluator_out $time_out]

set_input_delay  {*}$core_clock -max $link_budget $link_in
set_input_delay  {*}$core_clock -min 0            $link_in
set_output_delay {*}$core_clock -max $link_budget $link_out
set_output_delay {*}$core_clock -min 0            $link_out

set_input_delay  {*}$core_clock -max $core_budget $core_in
set_input_delay  {*}$core_clock -min 0            $core_in
set_output_delay {*}$core_clock -max $core_budget $core_out
set_output_delay {*}$core_clock -min 0            $core_out

set_input_delay  {*}$apb_clock -max $apb_budget $apb_in
set_input_delay  {*}$apb_clock -min 0           $apb_in
set_output_delay {*}$apb_clock -max $apb_budget $apb_out
set_output_delay {*}$apb_clock -min 0           $apb_out
