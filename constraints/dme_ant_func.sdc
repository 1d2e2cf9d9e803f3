# ============================================================================
# dme_ant_func.sdc : antenna partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_smp -period  8.695 -waveform {0.0  4.3475} [get_ports clk_smp]
create_clock -name clk_s2  -period 17.390 -waveform {0.0  8.695 } [get_ports clk_s2]
create_clock -name clk_s4  -period 34.780 -waveform {0.0 17.390 } [get_ports clk_s4]

set_clock_uncertainty -setup 0.26 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.52 [get_clocks clk_s2]
set_clock_uncertainty -setup 1.04 [get_clocks clk_s4]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_smp clk_s2 clk_s4}]

# The top can deliver clk_smp up to 0.4 ns after clk_s2 and clk_s4 at these
# pins (0.1 ns between generator roots, 0.2 ns between trunks, and derate), so
# hold between two different clocks carries 0.4 ns more than within one.
set_clock_uncertainty -hold 0.45 -from [get_clocks clk_smp] -to [get_clocks clk_s2]
set_clock_uncertainty -hold 0.45 -from [get_clocks clk_smp] -to [get_clocks clk_s4]
set_clock_uncertainty -hold 0.45 -from [get_clocks clk_s2]  -to [get_clocks clk_smp]
set_clock_uncertainty -hold 0.45 -from [get_clocks clk_s2]  -to [get_clocks clk_s4]
set_clock_uncertainty -hold 0.45 -from [get_clocks clk_s4]  -to [get_clocks clk_smp]
set_clock_uncertainty -hold 0.45 -from [get_clocks clk_s4]  -to [get_clocks clk_s2]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The chains only shift in shift mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_smp clk_s2 clk_s4}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top registers the far end of every port. Budgets count from the mean
# clock arrival of this partition's registers.
source /opt/signoff/sdc.tcl

set input_max   2.1
set input_min  -0.25
set output_max  2.0
set output_min -0.3

# Sample interface
set smp [at_mean_arrival clk_smp]
set smp_inputs  [get_ports {rst_n scan_en scan_in[*] smp_data[*] smp_epoch ref_data[*]}]
set smp_outputs [get_ports {rot_data[*] scan_out[*]}]

set_input_delay  {*}$smp -max $input_max  $smp_inputs
set_input_delay  {*}$smp -min $input_min  $smp_inputs
set_output_delay {*}$smp -max $output_max $smp_outputs
set_output_delay {*}$smp -min $output_min $smp_outputs

# Correlator dumps
set s2 [at_mean_arrival clk_s2]
set s2_outputs [get_ports {dump_toggle dump_data[*]}]

set_output_delay {*}$s2 -max $output_max $s2_outputs
set_output_delay {*}$s2 -min $output_min $s2_outputs

# Model configuration, commands and status
set s4 [at_mean_arrival clk_s4]
set s4_inputs [get_ports {ant_id[*] cfg_seg_len[*] cfg_n_int[*] cfg_sky_ratio[*]
                          cfg_ant_shift[*] cmd_arm cmd_stop
                          coef_valid coef_ant[*] coef_idx[*] coef_data[*]
                          corr_valid corr_ant[*] corr_delay[*] corr_phase[*]}]
set s4_outputs [get_ports {seg_preload armed running flag_clamp flag_step}]

set_input_delay  {*}$s4 -max $input_max  $s4_inputs
set_input_delay  {*}$s4 -min $input_min  $s4_inputs
set_output_delay {*}$s4 -max $output_max $s4_outputs
set_output_delay {*}$s4 -min $output_min $s4_outputs
