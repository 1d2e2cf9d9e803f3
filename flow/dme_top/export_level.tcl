# ============================================================================
# export_level.tcl : one level's netlist and estimated parasitics
# ============================================================================
# For flat timing before extraction: LEVEL_DB is a placed database, and the
# netlist and the parasitics estimated from placement go to LEVEL_OUT.v and
# LEVEL_OUT_estimated.spef.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(LEVEL_DB)
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $platform_dir/setRC.tcl

write_verilog $::env(LEVEL_OUT).v
estimate_parasitics -placement -spef_file $::env(LEVEL_OUT)_estimated.spef
