# ============================================================================
# route_detail.tcl : dme_top detailed route on the global route's guides
# ============================================================================
# Reads route_guides.odb (route.tcl), whose guides the detailed router takes
# from the database, and writes route_detail.odb.
source flow/dme_top/settings.tcl
source flow/common/setup.tcl

load_stage route_guides
set_layers
file mkdir $build/reports/route
detailed_route -output_drc $build/reports/route/drc.rpt -drc_report_iter_step 5 -verbose 1
save_stage route_detail
