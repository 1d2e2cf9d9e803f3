# ============================================================================
# dme_top_shift.sdc : dme_top constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# One 25 MHz shift clock on the clk_smp port reaches every flop and SRAM
# through the bypass muxes, the hclk domain included.
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]

set_clock_uncertainty -setup 1.20 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_smp]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock muxes select clk_smp and the reset wrappers pass the
# reset ports straight to the flops.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [get_ports {in* out_ready ahb_* rst_n hresetn test_mode scan_en scan_in[*]}]
set data_inputs [get_ports -filter "direction == input" $data_inputs]

# hclk is no clock in this mode, but keeps its clock driver.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_smp hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs

set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set shift_outside [at_mean_arrival clk_smp]
set timed_inputs  [get_ports {hclk in* out_ready ahb_* test_mode scan_en scan_in[*]}]
set timed_inputs  [get_ports -filter "direction == input" $timed_inputs]

set_input_delay  {*}$shift_outside -max 12.0 $timed_inputs
set_input_delay  {*}$shift_outside -min 0.0  $timed_inputs
set_output_delay {*}$shift_outside -max 12.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0  [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports reach every flop directly in this mode and are held inactive
# while the chains shift. The bound is the ports' share of 30% of the period,
# and the removal check has no meaning for an unclocked edge.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Same reason: no removal check on the asynchronous reset inputs.
set_false_path -hold -from [get_ports {rst_n hresetn}]
