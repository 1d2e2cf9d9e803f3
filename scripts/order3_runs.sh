#!/bin/sh
# ============================================================================
# order3_runs.sh : bench runs of the cubic interpolator build
# ============================================================================
# The build's INTERP_ORDER is 2. This builds a copy of the RTL with the
# parameter's default at 3, cases from the model at order 3, and runs the
# workload (throughput figure) and delay_ends against them.
set -eu
work=build/order3
rm -rf "$work"
mkdir -p "$work/rtl" "$work/tests/cases"

cp rtl/*.v "$work/rtl/"
sed -i 's/parameter INTERP_ORDER = 2/parameter INTERP_ORDER = 3/' "$work/rtl/dme_ant_farrow.v"
grep -q 'parameter INTERP_ORDER = 3' "$work/rtl/dme_ant_farrow.v" || { echo "order3: parameter not found" >&2; exit 1; }

python3 - "$work/tests/cases" <<'PYTHON'
import runpy
import sys
sys.path.insert(0, "model")
import dme_model
dme_model.INTERP_ORDER = 3
sys.argv = ["gen_cases.py", "--out", sys.argv[1], "workload", "delay_ends"]
runpy.run_path("model/gen_cases.py", run_name="__main__")
PYTHON

make --no-print-directory -f tb/sim.mk sim-build SIM_DIR="$work/sim" SIM_RTL="$(ls $work/rtl/*.v | tr '\n' ' ')"

status=0
for test in workload delay_ends; do
    (cd "$work" && ./sim/obj/Vdme_top_tb +test=$test +period_ns=8.695) > "$work/$test.log" 2>&1 || true
    result=$(grep -v '^- ' "$work/$test.log" | tail -n 1)
    grep -h "FIGURE" "$work/$test.log" || true
    echo "order 3 test=$test: $result"
    [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
