# ============================================================================
# extract.tcl : dme_top extraction of a routed database, in a session of its own
# ============================================================================
# Extraction rewrites the wires of the database that it reads: it drops the
# detailed router's patches (the RECT entries that meet minimum area) and
# orders each net's segments anew, which the detailed router then reads as
# non-orthogonal wires (DRT-1010 on 16 nets in a trial of the timing ECO on a
# partly routed top). A stage that goes on to change and reroute the database
# therefore extracts in this separate session, and reads only the SPEF.
#
#   FLOW_EXTRACT_DB    routed database to read
#   FLOW_EXTRACT_SPEF  SPEF to write; the per-corner copies are written beside it
source flow/dme_top/settings.tcl
source flow/common/setup.tcl
source flow/common/spef.tcl

read_db $::env(FLOW_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
write_corner_spefs $::env(FLOW_EXTRACT_SPEF)
