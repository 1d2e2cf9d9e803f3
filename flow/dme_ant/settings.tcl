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
set die_width       1420.80
set planned_height  1005.48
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
# Ports keep to the south end of the east edge. In the top the copies are
# mirrored so that all four port groups meet near the die's middle, clear of
# the coefficient SRAMs north and the output FIFO SRAMs south.
set port_span       190.0
set clock_ports     {clk_smp clk_s2 clk_s4}
set clock_pitch     4.20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_route_layer Metal2
set max_route_layer Metal5
set pin_layer       Metal3
set pin_layers      {Metal3 Metal5}
set supply_layer    TopMetal1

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
