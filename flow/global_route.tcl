source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $cpu_threads

# libraries and design
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
    read_liberty -corner slow [glob $kit/lib/${memory}_slow_*.lib]
    read_liberty -corner fast [glob $kit/lib/${memory}_fast_*.lib]
}
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source flow/wire_values.tcl

# global route
# Metal2 and Metal3 keep a share of their tracks for pin access. The larger shares that shorten
# detailed routing on this kit (0.65 and 0.5) left the long east-west nets detoured round 55,000
# crowded gcell edges, which cost 1.2 ns at global route, while detailed routing takes minutes here.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/congestion.rpt

# timing repair on global routes
# long nets get repeaters whatever their slack, since a weak driver on 1.5 mm of wire passed
# every limit and still cost 1.7 ns once extracted. The setup margin covers the slow corner's
# capacitance, which sign-off takes 12% over these estimates.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600
repair_timing -setup -setup_margin 0.20
repair_timing -hold -hold_margin 0.10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/congestion_repair.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement
check_antennas -report_file $flow_dir/groute_antenna.rpt

# reports
estimate_parasitics -global_routing
set reports $flow_dir/groute_timing.rpt
report_clock_skew > $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports
report_worst_slack -max >> $reports
report_worst_slack -min >> $reports
report_tns >> $reports
report_design_area >> $reports

write_db $flow_dir/groute.odb
