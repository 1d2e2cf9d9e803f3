# ============================================================================
# pdn.tcl : dme_ant power grid
# ============================================================================
source flow/dme_ant/settings.tcl
source flow/common/setup.tcl

load_stage scan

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
# The supply pins are the TopMetal1 straps, which the top reaches from
# TopMetal2 by vias alone.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

# The logic is fed from TopMetal1 through via stacks at every rail. Metal5
# straps here would cut off the rails beside them, since the stacks keep their
# Metal5 spacing to a strap, so Metal5 is used over the SRAMs only.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 30.00 -offset  7.50

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which Metal5
# straps cross and join to TopMetal1.
set sram_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]]

define_pdn_grid -macro -name sram -cells $sram_masters -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo 0] -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage grid
