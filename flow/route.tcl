source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# libraries and design
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
    read_liberty -corner slow [glob $kit/lib/${memory}_slow_*.lib]
    read_liberty -corner fast [glob $kit/lib/${memory}_fast_*.lib]
}
read_db $flow_dir/groute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source flow/wire_values.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# fill
# plain fill cells only, because the kit's decap cells break rule M1.b; placed ahead of the router,
# they are routed around and stay clean
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement

# detailed route
# the thread count is fixed, so that a rerun gives the same wires
set_thread_count 4
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -output_drc $flow_dir/route_drc.rpt \
    -verbose 1

# repair on extracted wires, where the layout tool has a step for it
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
    source $::env(ROUTED_REPAIR_HOOK)
}
set_thread_count $cpu_threads

# checks
global_connect
check_placement
check_antennas -report_file $flow_dir/route_antenna.rpt

write_db $flow_dir/route.odb
