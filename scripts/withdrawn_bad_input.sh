#!/usr/bin/env bash
# Usage: scripts/withdrawn_bad_input.sh [WORK_DIR]
set -euo pipefail

work=${1:-build/flow/withdrawn_bad}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
check=$(dirname "$0")/check_withdrawn.sh

rm -rf "$work"
mkdir -p "$work"/{netlist,lef,gds}

cat > "$work/netlist/core.v" <<'VERILOG'
module core (input clk);
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_data (.A_CLK(clk));
endmodule
VERILOG
cp "$sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" "$work/lef/data.lef"
cp "$sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds" "$work/gds/data.gds"

status=0
for input in "$work"/netlist "$work"/lef "$work"/gds; do
    if "$check" "$input" > "$input.log"; then
        echo "FAIL: check_withdrawn passed $input"
        status=1
    else
        echo "rejected as expected: $(head -1 "$input.log")"
    fi
done
exit $status
