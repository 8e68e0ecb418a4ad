# QT_QPA_PLATFORM=offscreen DEF=... IMAGE=... [WIDTH=1600] openroad -exit scripts/layout_image.tcl
read_lef build/kit/lef/sg13g2_tech.lef
read_lef build/kit/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef build/kit/lef/$memory.lef
}
read_def $::env(DEF)

# the supply straps would hide the cells
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
