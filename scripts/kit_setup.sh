#!/usr/bin/env bash
# Usage: scripts/kit_setup.sh [KIT_DIR]
set -euo pipefail

kit=${1:-build/kit}
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
withdrawn='RM_IHPSG13_1P_1024x*'
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

# the memory release withdrew the 1024-word single-port macros after a yield finding
is_withdrawn() {
    [[ $(basename "$1") == $withdrawn ]]
}

rm -rf "$kit"
mkdir -p "$kit"/{lef,lib,gds,verilog,cdl,rc}

# standard cells
# the technology LEF is the flow platform's, because sign-off reads the layout against its via rules
# and the kit's own copy names the top via rules differently
cells=$pdk/libs.ref/sg13g2_stdcell
ln -s "$platform/lef/sg13g2_tech.lef" "$kit/lef/"
ln -s "$cells/lef/sg13g2_stdcell.lef" "$kit/lef/"
# the timing views are the flow platform's too, because sign-off times with them and the kit's newer
# tables read about 0.1 ns slower on the worst paths
for corner in $corners; do
    ln -s "$platform/lib/sg13g2_stdcell_$corner.lib" "$kit/lib/"
done
ln -s "$cells/gds/sg13g2_stdcell.gds" "$kit/gds/"
ln -s "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" "$kit/verilog/"
ln -s "$cells/cdl/sg13g2_stdcell.cdl" "$kit/cdl/"

# memories, every view but those of withdrawn macros
sram=$pdk/libs.ref/sg13g2_sram
for view in lef lib gds verilog cdl; do
    for file in "$sram/$view"/*; do
        is_withdrawn "$file" && continue
        ln -s "$file" "$kit/$view/"
    done
done

# wire values for placement estimates
ln -s "$platform/setRC.tcl" "$kit/rc/"
ln -s "$platform/IHP_rcx_patterns.rules" "$kit/rc/"

# file lists
(cd "$kit/lef" && ls RM_*.lef | sed 's/\.lef$//') > "$kit/macros.list"
{
    echo "$kit/lef/sg13g2_tech.lef"
    echo "$kit/lef/sg13g2_stdcell.lef"
    ls "$kit"/lef/RM_*.lef
} > "$kit/lef.list"
for corner in $corners; do
    role=${corner%%_*}
    {
        echo "$kit/lib/sg13g2_stdcell_$corner.lib"
        ls "$kit"/lib/RM_*_"$role"_*.lib
    } > "$kit/lib_$role.list"
done
ls "$kit"/gds/*.gds > "$kit/gds.list"
ls "$kit"/verilog/*.v > "$kit/verilog.list"

"$(dirname "$0")/check_withdrawn.sh" "$kit"
echo "kit ready in $kit: $(wc -l < "$kit/macros.list") memories"
