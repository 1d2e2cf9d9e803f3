# ============================================================================
# dme_ant_shift.sdc : antenna partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The top bypasses its dividers in this mode, so the shift clock reaches all
# three clock ports.
create_clock -name clk_shift -period 40.0 -waveform {0.0 20.0} [get_ports {clk_smp clk_s2 clk_s4}]

set_clock_uncertainty -setup 1.20 [get_clocks clk_shift]
set_clock_uncertainty -hold  0.05 [get_clocks clk_shift]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_smp clk_s2 clk_s4}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets 30% of the shift period outside the partition.
source /opt/signoff/sdc.tcl

set shift [at_mean_arrival clk_shift]

set_input_delay  {*}$shift -max 12.0 [all_inputs -no_clocks]
set_input_delay  {*}$shift -min -0.25 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 12.0 [all_outputs]
set_output_delay {*}$shift -min -0.3 [all_outputs]
