# ============================================================================
# dme_top_func.sdc : dme_top constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 8.695  [get_ports clk_smp]
create_clock -name hclk    -period 10.000 [get_ports hclk]

# Divided clocks are defined on the bypass mux outputs, never on the divider
# flops, so that the tree builder gets a clean root. Both rise with clk_smp.
create_generated_clock -name clk_s2 -source [get_ports clk_smp] -divide_by 2 \
    [get_pins u_clkgen/u_mux_s2/u_cell/X]
# Same for the divide-by-4 root.
create_generated_clock -name clk_s4 -source [get_ports clk_smp] -divide_by 4 \
    [get_pins u_clkgen/u_mux_s4/u_cell/X]

# The neighbours balance their clk_smp trees to the 5.1 ns insertion limit at
# the slow corner, while port delays count from this block's mean arrival.
# This virtual clock launches the sample and ready inputs and captures the
# combined output at the neighbours' latency. A balanced tree speeds up with
# the corner as this block's own does, so the latency is scaled by the ratio
# of this block's mean clk_smp arrival to its slow-corner mean (derived in
# doc/interface.rst). A session with several corners takes the slow figure.
proc neighbour_latency {} {
    set latency {slow 5.10 typ 3.22 fast 2.18}
    set loaded {}
    foreach {name library} {slow sg13g2_stdcell_slow_1p08V_125C
                            typ  sg13g2_stdcell_typ_1p20V_25C
                            fast sg13g2_stdcell_fast_1p32V_m40C} {
        if {[llength [get_libs -quiet $library]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] == 1} {
        return [dict get $latency [lindex $loaded 0]]
    }
    return [dict get $latency slow]
}
create_clock -name clk_smp_neighbour -period 8.695
set_clock_latency [neighbour_latency] [get_clocks clk_smp_neighbour]

set_clock_uncertainty -setup 0.26 [get_clocks {clk_smp clk_smp_neighbour}]
set_clock_uncertainty -setup 0.52 [get_clocks clk_s2]
set_clock_uncertainty -setup 1.04 [get_clocks clk_s4]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# Functional mode: the clock muxes pass the dividers and hclk, and the reset
# wrappers pass the synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# OpenSTA keeps a clock on a mux input that the select's case analysis
# deselects. The bypass inputs of the four root muxes are cut, so that hclk
# and the delayed clk_smp are the only clocks on their roots.
set_disable_timing -from A1 -to X [get_cells u_clkgen/u_mux_*/u_cell]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_smp hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

set_load 0.020 [get_ports {out_data[*] out_valid}]
set_load 0.010 [get_ports -filter "direction == output" {ahb_* scan_out[*]}]

# ----------------------------------------------------------------------------
# Sample inputs (west edge)
# ----------------------------------------------------------------------------

set smp_outside [at_mean_arrival clk_smp]

set_input_delay {*}$smp_outside -max 3.5 [get_ports in*]
set_input_delay {*}$smp_outside -min 0.0 [get_ports in*]
set_input_delay -clock clk_smp_neighbour -max 3.5 -add_delay [get_ports in*]

# ----------------------------------------------------------------------------
# Combined output (east edge)
# ----------------------------------------------------------------------------

set_output_delay {*}$smp_outside -max 4.3 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {out_data[*] out_valid}]
set_output_delay -clock clk_smp_neighbour -min 0.0 -add_delay [get_ports {out_data[*] out_valid}]

set_input_delay {*}$smp_outside -max 4.3 [get_ports out_ready]
set_input_delay {*}$smp_outside -min 0.0 [get_ports out_ready]
set_input_delay -clock clk_smp_neighbour -max 4.3 -add_delay [get_ports out_ready]

# ----------------------------------------------------------------------------
# AHB-Lite (north edge)
# ----------------------------------------------------------------------------

set hclk_outside [at_mean_arrival hclk]
set ahb_inputs   [get_ports -filter "direction == input" ahb_*]
set ahb_outputs  [get_ports -filter "direction == output" ahb_*]

set_input_delay  {*}$hclk_outside -max 4.5 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains carry no function in this mode, but their ends still toggle with
# the functional data. They keep the shift mode's share of 30% of the period,
# and so does the enable, which the flow leaves free to repair shift paths.
set_input_delay  {*}$smp_outside -max 2.6 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$smp_outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$smp_outside -max 2.6 [get_ports scan_out*]
set_output_delay {*}$smp_outside -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and hresetn are asynchronous and reach only the first stages of their
# synchronizers in this mode. The bound keeps that wire within half a clk_smp
# period, and the removal check has no meaning for an unclocked edge.
set_max_delay 4.3 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Same reason: no removal check on the asynchronous reset inputs.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Scan links across hclk
# ----------------------------------------------------------------------------

# Chains 8 and 9 pass between the hclk flops and the sample-domain flops, and
# scan_in and scan_out are timed against clk_smp. In this mode scan_en is 0,
# so no SCD input is selected, and these links are bounded by one hclk period
# like the handshake below. They are timed in the shift mode, where one clock
# reaches every flop. The SCD pins exist once scan is inserted.
set sample_clocks [get_clocks {clk_smp clk_s2 clk_s4}]
set hclk_scan {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock [get_clocks hclk]]] {
    if {[string match */SCD [get_full_name $pin]]} {
        lappend hclk_scan $pin
    }
}
set sample_scan {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock $sample_clocks]] {
    if {[string match */SCD [get_full_name $pin]]} {
        lappend sample_scan $pin
    }
}
if {[llength $hclk_scan]} {
    # Sample domain into the scan inputs of hclk flops.
    set_max_delay 10.0 -ignore_clock_latency -from $sample_clocks -to $hclk_scan
    # Same links: no hold check against the unrelated clock.
    set_false_path -hold -from $sample_clocks -to $hclk_scan
}
if {[llength $sample_scan]} {
    # hclk flops and their lockup latch into sample-domain scan inputs.
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to $sample_scan
    # Same links, the other way.
    set_false_path -hold -from [get_clocks hclk] -to $sample_scan
}

# ----------------------------------------------------------------------------
# hclk and clk_s4 handshake
# ----------------------------------------------------------------------------

# dme_ahb crosses between hclk and clk_s4 only through its toggle handshake,
# whose address, data and response are held until the synchronized toggle has
# passed three receiving flops. Each direction is bounded by one hclk period
# instead of being timed against the unrelated clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_s4]
# Same handshake: the held data has no hold check against the other clock.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_s4]
# Acknowledge, read data and response back to the AHB side.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_s4] -to [get_clocks hclk]
# Same handshake, return direction.
set_false_path -hold -from [get_clocks clk_s4] -to [get_clocks hclk]
