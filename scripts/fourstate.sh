#!/bin/sh
# ============================================================================
# fourstate.sh : four-state reset simulation with Icarus Verilog
# ============================================================================
# RTL_DIR and WORK may point at another copy of the RTL and its own folder.
set -eu
rtl_dir=${RTL_DIR:-rtl}
work=${WORK:-build/fourstate}

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for file in "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$cells/sg13g2_stdcell.v" \
            "$cells/sg13g2_udp.v" \
            tb/fourstate_tb.v; do
    [ -f "$file" ] || { echo "fourstate: FAIL, missing $file" >&2; exit 1; }
done
ls "$rtl_dir"/*.v > /dev/null 2>&1 || { echo "fourstate: FAIL, no Verilog in $rtl_dir" >&2; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# Build
if ! iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$work/fourstate.vvp" \
        tb/fourstate_tb.v "$rtl_dir"/*.v \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        -l "$cells/sg13g2_stdcell.v" -l "$cells/sg13g2_udp.v" \
        > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log" >&2
    echo "fourstate: FAIL, iverilog build failed (log in $work/build.log)" >&2
    exit 1
fi

# Run
status=0
timeout 600 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1 || status=$?
grep '^FOURSTATE ' "$work/run.log" || true

# Only a PASS line and a clean exit pass
if [ "$status" -ne 0 ]; then
    echo "fourstate: FAIL, vvp exit status $status (log in $work/run.log)" >&2
    exit 1
fi
if ! tail -n 5 "$work/run.log" | grep -q '^FOURSTATE PASS '; then
    echo "fourstate: FAIL, no PASS line (log in $work/run.log)" >&2
    exit 1
fi
