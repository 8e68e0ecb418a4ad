source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)
set_thread_count $cpu_threads

# libraries and design
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
    read_liberty -corner slow [glob $kit/lib/${memory}_slow_*.lib]
    read_liberty -corner fast [glob $kit/lib/${memory}_fast_*.lib]
}
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
# each corner gets its own file of the extraction that sign-off makes
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${stage}_$corner.spef
}

# reports
set reports $flow_dir/${stage}_timing.rpt
report_clock_skew > $reports
report_clock_latency >> $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports
set summary [open $reports a]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $summary
report_worst_slack -max >> $reports
report_worst_slack -min >> $reports
report_tns >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports
