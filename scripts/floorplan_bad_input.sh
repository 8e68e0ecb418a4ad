#!/usr/bin/env bash
# Usage: scripts/floorplan_bad_input.sh PLACED_DEF [WORK_DIR]
set -euo pipefail

placed=$1
work=${2:-build/flow/floorplan_bad}
mkdir -p "$work"

# a data macro turned with its pins away from the logic, and the clock pin moved to the south edge
sed -E -e '/u_data_way0_bank0[^ ]*u_macro RM_IHPSG13/ s/\) FS ;/) N ;/' \
       -e '/^    - clk \+ NET clk/,/FIXED/ s/\+ FIXED \( ([0-9]+) [0-9]+ \) N/+ FIXED ( \1 360 ) S/' \
       "$placed" > "$work/place.def"
if cmp -s "$placed" "$work/place.def"; then
    echo "FAIL: the bad copy equals $placed"
    exit 1
fi

if STAGE=place DEF="$work/place.def" openroad -exit "$(dirname "$0")/check_floorplan.tcl" > "$work/check.log" 2>&1; then
    echo "FAIL: check_floorplan passed the bad copy"
    exit 1
fi
grep '^FAIL' "$work/check.log"
echo "rejected as expected"
