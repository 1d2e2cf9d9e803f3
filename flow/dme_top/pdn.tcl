# ============================================================================
# pdn.tcl : dme_top power grid
# ============================================================================
source flow/dme_top/settings.tcl
source flow/common/setup.tcl

load_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# TopMetal2 straps run the full width of the die and are the block's supply
# pins. Each strap is wider than 5 um, so neighbours keep 15 um apart (TM2.bR
# asks for 5 um where they run side by side for over 50 um). TopMetal1 straps
# feed the rails of the top's own rows.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid core -layer Metal1    -width  0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width  4.00 -pitch 60.00 -spacing 26.00 -offset 15.00
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 50.00 -spacing 15.00 -offset 20.00 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's supply pins are its own TopMetal1 straps. The top reaches
# them from TopMetal2 by vias alone and draws no shape of its own over them.
define_pdn_grid -macro -name partition -cells dme_ant -voltage_domains CORE \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]

add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. On the FIFO
# SRAMs these run north to south, and Metal5 straps cross them.
define_pdn_grid -macro -name fifo_sram -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
    -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] \
    -grid_over_boundary

add_pdn_stripe -grid fifo_sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00

add_pdn_connect -grid fifo_sram -layers {Metal4 Metal5}
add_pdn_connect -grid fifo_sram -layers {Metal5 TopMetal1}

# The turned coefficient SRAMs have their Metal4 supply bars running west to
# east, 2.81 um wide at 5.62 um. A pair of TopMetal1 straps at each end joins
# them through stacked vias. Via arrays as wide as the bars put a Metal5 pad
# of 2.81 x 4 um on every bar, which closed three fifths of the Metal5 tracks
# across both SRAMs: global routing of the T6 placement left 127 overflows
# (105 over the SRAMs) with them and 35 (21) without. One cut a layer leaves
# a pad of about 0.6 um, and about 140 stacks a net and SRAM still feed it.
define_pdn_grid -macro -name coef_sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
    -voltage_domains CORE -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] \
    -grid_over_boundary

add_pdn_stripe -grid coef_sram -layer TopMetal1 -width 4.00 -spacing 2.00 -pitch 106.00 -offset 1.00

add_pdn_connect -grid coef_sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
add_pdn_connect -grid coef_sram -layers {TopMetal1 TopMetal2}

pdngen

save_stage grid
