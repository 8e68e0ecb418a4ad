#!/usr/bin/env bash
# scripts/check_flow_bad.sh FLOW_DIR BAD_DIR
set -euo pipefail
flow=$1
bad=$2

# a copy of the routed design with one data macro unfixed and pushed off the die
rm -rf "$bad"
mkdir -p "$bad"
sed -E '0,/u_data_way0_bank0\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)/s//u_data_way0_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( -900000 0 )/' \
    "$flow/final.def" > "$bad/final.def"
if cmp -s "$flow/final.def" "$bad/final.def"; then
    echo "check-flow-bad: the macro was not found in $flow/final.def"
    exit 2
fi
for file in final_slow.spef route_drc.rpt; do
    ln -sf "$(realpath "$flow/$file")" "$bad/$file"
done

# and constraints that leave the outputs unconstrained and name a port that does not exist
grep -v 'set_output_delay' constraints/func.sdc > "$bad/func.sdc"
echo 'set_false_path -to [get_ports no_such_port]' >> "$bad/func.sdc"

if FLOW_DIR=$bad SDC=$bad/func.sdc openroad -exit scripts/check_flow.tcl > "$bad/check_flow.log" 2>&1; then
    echo "check-flow-bad: the bad copy passed"
    exit 1
fi
for item in flow_macros flow_constrained flow_sdc; do
    grep -q "^FAIL $item" "$bad/check_flow.log" || { echo "check-flow-bad: no failure of $item reported"; exit 1; }
done
grep '^FAIL' "$bad/check_flow.log"
echo "check-flow-bad: the bad copy was rejected"
