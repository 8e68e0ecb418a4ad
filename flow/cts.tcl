source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $cpu_threads

# the late clock arrival at a pin in the slow corner
proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no clk arrival at [get_full_name $pin]"
    }
    return $late
}

# the clock net one tree level above a net
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return NULL
}

# libraries and design
# both corners are loaded, so that hold is repaired where it binds at each
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_$slow_corner.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
    read_liberty -corner slow [glob $kit/lib/${memory}_slow_*.lib]
    read_liberty -corner fast [glob $kit/lib/${memory}_fast_*.lib]
}
read_db $flow_dir/place.odb
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source $kit/rc/setRC.tcl
if {[info exists ::env(ESTIMATES_HOOK)]} {
    source $::env(ESTIMATES_HOOK)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# data macros off the tree
# the data macros are hung back on the tree below, in the branch of their own output registers
set data_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set data_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $data_macro} {
        lappend data_macros $inst
        [$inst findITerm A_CLK] disconnect
    }
}

# clock trees
# clusters stop at the kit's fanout limit of 8, which binds clock nets too. The root is buffered at
# most every millimetre, since 200 um took the tree to 19 levels and 2.6 ns of latency. The slew
# aim in the slow corner keeps the clock pins under 150 ps in the typical one.
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 1000 \
    -max_slew 0.20 \
    -max_skew 0.15
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $flow_dir/cts_tree.rpt

# early clock of the data macros
# each data macro takes its clock through a buffer at its clock pin, from the level of its output
# registers' branch that arrives at least data_clock_lead earlier than those registers
set data_clock_lead 0.30
set data_clock_buffer sg13g2_buf_8
set taps [open $flow_dir/cts_data_macros.rpt w]
foreach macro $data_macros {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend registers [$load getInst]
            }
        }
    }
    set arrivals [lmap register $registers {late_arrival [get_pins [$register getName]/CLK]}]
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$register_arrival - $data_clock_lead}]

    set name [string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $data_clock_buffer] "${name}_clock_buffer"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$macro findITerm A_CLK] connect $net
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set gap [expr {round($halo * $dbu)}]
    set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + $gap : [$box yMin] - $gap - round($row_height * $dbu)}]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED

    # climb from the leaf net of the register nearest the clock pin until the macro clock is early enough
    set nearest [lindex [lsort -integer -index 1 [lmap register $registers {
        lassign [$register getLocation] x y
        list $register [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }]] 0 0]
    set source [[$nearest findITerm CLK] getNet]
    while {1} {
        [$buffer findITerm A] connect $source
        set macro_arrival [late_arrival [get_pins [$macro getName]/A_CLK]]
        set parent [parent_net $source]
        if {$macro_arrival <= $target || $parent eq "NULL"} break
        [$buffer findITerm A] disconnect
        set source $parent
    }
    puts $taps [format "%s registers %d at %.3f ns, macro clock %.3f ns from %s, lead %.3f ns" \
        [$macro getName] [llength $registers] $register_arrival $macro_arrival [$source getName] \
        [expr {$register_arrival - $macro_arrival}]]
}
close $taps
detailed_placement
puts [exec cat $flow_dir/cts_data_macros.rpt]

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
# the hold margin covers the data and address inputs of the memories, whose hold times in the slow
# corner are close to a nanosecond
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement

# reports
set reports $flow_dir/cts_timing.rpt
report_clock_skew > $reports
report_clock_latency >> $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports
report_worst_slack -max >> $reports
report_worst_slack -min >> $reports
report_tns >> $reports
report_design_area >> $reports

write_db $flow_dir/cts.odb
