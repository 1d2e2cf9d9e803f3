#!/usr/bin/env bash
# ============================================================================
# gds.sh : dme_ant GDS from the final DEF and the kit's cells
# ============================================================================
# gds.sh FOLDER, with FOLDER/6_final.def written by final.tcl
set -euo pipefail

folder=$(realpath "$1")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macro=RM_IHPSG13_2P_512x32_c2_bm_bist

# Layer map and LEFs for reading the DEF
python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/sg13g2.lyt" \
    --output "$folder/klayout.lyt" \
    --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
                "$sram/lef/$macro.lef" \
    --reference-dir "$folder" \
    --map-files "$platform/sg13g2.map"

# The SRAM's GDS leaves some of its bit-cell subcells empty by design.
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'

klayout -zz \
    -rd design_name=dme_ant \
    -rd in_def="$folder/6_final.def" \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $sram/gds/$macro.gds" \
    -rd seal_file="" \
    -rd out_file="$folder/6_final.gds" \
    -rd tech_file="$folder/klayout.lyt" \
    -rd layer_map="$platform/sg13g2.map" \
    -r "$FLOW_HOME/util/def2stream.py"
