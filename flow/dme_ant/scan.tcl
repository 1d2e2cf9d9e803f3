# ============================================================================
# scan.tcl : dme_ant scan flop replacement
# ============================================================================
source flow/dme_ant/settings.tcl
source flow/common/setup.tcl
source flow/common/scan.tcl

load_stage floorplan
read_constraints

# The swap comes before the grid, since the kit's cells cannot be replaced
# once it exists. Chains are stitched after global placement.
set swapped [scan_swap $scan_enable]
puts "scan: $swapped flops replaced by scan flops"

report_design_area
save_stage scan
