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
read_db $flow_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/wire_values.tcl

# final database, layout and netlist
# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/final.lef

# parasitics
# the kit's extraction rules are nominal, so the slow and fast files scale the capacitance by the
# spread of its other rule sets (plus and minus 12%)
extract_parasitics -ext_model_file $kit/rc/IHP_rcx_patterns.rules
write_spef $flow_dir/final_typ.spef
set nominal [open $flow_dir/final_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $flow_dir/final_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

# reports
set reports $flow_dir/final_timing.rpt
report_clock_skew > $reports
report_clock_latency >> $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports
report_worst_slack -max >> $reports
report_worst_slack -min >> $reports
report_tns >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports
