# kit
set kit build/kit
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set slow_corner slow_1p08V_125C
set site CoreSite
set row_height 3.78
set site_width 0.48

# floorplan
# cells with their scan flops and macros over the core
set utilization 0.62
# Frozen at RTL freeze from the netlist of commit 9cb6cd0: 2,183,137 um2 of cells with scan
# flops and 1,084,453 um2 of macros over 4586.40 x 1149.12 um is 62.00% at 3.99:1.
set frozen_core {4586.40 1149.12}
set aspect_ratio 4.0
# whole sites across and whole rows up, so the core needs no snapping
set die_margin_x 10.08
set die_margin_y 11.34
set halo 20.0
set macro_spacing 60.0
set min_pin_gap 200.0

# macro strips, west to east
# each entry gives an instance name substring, its master and how many instances match it
set north_strip {
    {lane0 RM_IHPSG13_2P_256x32_c2_bm_bist 2}
    {tag_way0 RM_IHPSG13_1P_256x32_c2_bm_bist 1}
    gap
    {tag_way1 RM_IHPSG13_1P_256x32_c2_bm_bist 1}
    {lane1 RM_IHPSG13_2P_256x32_c2_bm_bist 2}
}
set north_orientation R0
set south_strip {
    {way0_bank0 RM_IHPSG13_1P_512x64_c2_bm_bist 1}
    {way0_bank1 RM_IHPSG13_1P_512x64_c2_bm_bist 1}
    gap
    {way1_bank0 RM_IHPSG13_1P_512x64_c2_bm_bist 1}
    {way1_bank1 RM_IHPSG13_1P_512x64_c2_bm_bist 1}
}
set south_orientation MX

# pins
set pin_order flow/pin_order.cfg
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3

# routing
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# power grid
set rail_layer Metal1
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 30.24
set top_layer TopMetal1
set top_width 6.0
set top_pitch 50.0

# scan
set scan_pairs {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set core_chains 15
set ring_chain 15
set synchronizer_first_stage {*stage1*}

# placement
set place_density 0.70
set cpu_threads 4
