# ============================================================================
# settings.tcl : dme_top flow settings
# ============================================================================

set design          dme_top
set build           build/dme_top
set threads         4
set macros          {RM_IHPSG13_2P_512x32_c2_bm_bist}
set flow_sdc        constraints/dme_top_func.sdc

# The stages up to placement time the slow corner alone. Hold is repaired
# after the tree, at both corners.
set corners         {slow}

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# ANT_VIEWS points the top at another copy of the placed partition's views.
set ant_views       build/dme_ant/abstract
if {[info exists ::env(ANT_VIEWS)]} {
    set ant_views   $::env(ANT_VIEWS)
}
set extra_lefs      [list $ant_views/dme_ant.lef]
set extra_libs      [dict create slow [list $ant_views/dme_ant_slow.lib] \
                                 fast [list $ant_views/dme_ant_fast.lib] \
                                 typ  [list $ant_views/dme_ant_typ.lib]]

# ----------------------------------------------------------------------------
# Coefficient SRAM views
# ----------------------------------------------------------------------------
# The platform's copy of the 1P Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, which stops repair_design, so the kit's own views are read.
set coef_sram       RM_IHPSG13_1P_256x64_c2_bm_bist
set coef_views      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
lappend extra_lefs  $coef_views/lef/$coef_sram.lef
dict lappend extra_libs slow $coef_views/lib/${coef_sram}_slow_1p08V_125C.lib
dict lappend extra_libs fast $coef_views/lib/${coef_sram}_fast_1p32V_m55C.lib
dict lappend extra_libs typ  $coef_views/lib/${coef_sram}_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set column_width    896.4
# Global routing cell: 15 Metal2 tracks of 0.48 um, a multiple of the site
set gcell           7.20
set channel_rows    13
set partitions      {u_ant0 {R0 west north}  u_ant1 {MX west south}
                     u_ant2 {MY east north}  u_ant3 {R180 east south}}
set partition_halo  2.0

# The coefficient SRAMs hang back to back from the north edge, pins facing
# the column's sides, at least coef_clearance above the north partitions'
# port stretch.
set coef_clearance  15.0
set coef_spacing    4.80
set coef_orient     {R270 R90}
set fifo_channel    40.0
set fifo_orient     MX
set macro_edge      0.0
set sram_halo       5.0

# Port register boxes. The registers on the partition ports stand in front
# of each port stretch.
# The boxes keep every port register within 400 um of its pin, Manhattan:
# a channel box's length plus the channel's height, and an AHB box's depth
# plus the reach along the edge.
set port_reach      340.0
set ahb_depth       150.0
set group_depth     200.0
set clkgen_box      60.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_route_layer Metal2
set max_route_layer Metal5
set pin_layers_x    {Metal3 Metal5}
set pin_layers_y    {Metal2 Metal4}
set supply_layer    TopMetal2
# No TopMetal1 strap in front of a partition's port stretch, this deep into
# the column and this far past the stretch's ends
set supply_gap_depth 80.0
set supply_gap_reach 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set top_chains      {8 9}
set lockup_cell     sg13g2_dllrq_1
set tie_high_cell   sg13g2_tiehi

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The column's north halves take no logic in global placement, which leaves
# about 0.70 mm2 of rows for 0.43 mm2 of cells.
set place_density   0.68

# Before the tree, registers are timed at the planned mean arrival and the
# partition clock pins earlier by the insertion that the view records.
set planned_latency 4.5
