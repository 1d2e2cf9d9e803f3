# ============================================================================
# final.tcl : dme_top final database, netlist and extracted reports
# ============================================================================
source flow/dme_top/settings.tcl
set corners {slow fast}
source flow/common/setup.tcl
source flow/dme_top/reports.tcl
source flow/dme_top/constraints.tcl
source flow/common/spef.tcl

load_stage $::env(FLOW_FROM)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
global_connect

set final $build/final
file mkdir $final $build/reports/final

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Database and DEF go first, because extraction drops the router's patches.
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $final/6_final.v
write_sdc $final/6_final.sdc

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/6_final.spef
write_corner_spefs $final/6_final.spef
read_corner_spefs $final/6_final.spef $corners

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_pairs final
sta::redirect_file_begin $build/reports/final/checks.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 20 -format end
sta::redirect_file_end

check_antennas -report_file $build/reports/final/antennas.txt
