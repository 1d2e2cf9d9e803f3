# ============================================================================
# settings.tcl : dme_ant flow settings
# ============================================================================

set design          dme_ant
set build           build/dme_ant
set threads         4
set macros          {RM_IHPSG13_2P_512x32_c2_bm_bist}
set flow_sdc        constraints/dme_ant_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set die_width       1483.20
set planned_height  918.54
set height_tol      0.05
set core_margin_x   9.60
set core_margin_y   7.56
set utilization     0.52
set utilization_tol 0.01
set sram_orient     R0
set sram_halo       10.0
set mouth_depth     20.0
set mouth_density   50
set port_edge       east
# Ports keep to the south end of the east edge, below the top's turned
# coefficient SRAMs, which hang coef_length from the die's north edge, less
# coef_clearance for the wires that pass their lower ends.
set coef_length     784.48
set coef_clearance  20.0
set escape_depth    0.0
set port_depth      120.0
set port_reach_y    0.0
set port_density    40
# No TopMetal1 strap behind the stretch, this deep and this far past its top
set supply_gap_depth 80.0
set supply_gap_reach 10.0
set buffer_reach    60.0
set clock_ports     {clk_smp clk_s2 clk_s4}
set clock_pitch     4.20
# Track pitch of Metal3 and Metal5, and every how many tracks a pin-free one
set pin_pitch       0.42
set pin_gap_every   4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_route_layer Metal2
set max_route_layer Metal5
set pin_layer       Metal3
set pin_layers      {Metal3 Metal5}
set supply_layer    TopMetal1

# About 400 ports leave through 114 um of the east edge on Metal3 and Metal5,
# and the stock adjustments overflowed behind them at global route. These
# leave none, at the cost of a slower detailed route.
set route_adjustments {Metal2 0.30 Metal3 0.15 Metal4 0.15 Metal5 0.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     2
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set lockup_cell     sg13g2_dllrq_1
set tie_high_cell   sg13g2_tiehi

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.60
