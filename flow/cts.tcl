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

# the output pin that drives a net, or NULL where a port drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock net one tree level above a net
proc parent_net {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    foreach pin {A CLK} {
        set input [[$driver getInst] findITerm $pin]
        if {$input ne "NULL"} {
            return [$input getNet]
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
source flow/wire_values.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# every switching port gets a buffer of its own, so that no port net also feeds logic inside
buffer_ports -inputs -outputs

# an input that placement repair already split over several buffers is passed over by
# buffer_ports, and a later repair may then hang a register straight on the port, so such inputs
# get their buffer here
set port_buffer sg13g2_buf_2
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    if {[llength $loads] == 0 || [llength [get_clocks -quiet [$bterm getName]]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_buffer_[$bterm getName] -net_name port_[$bterm getName]
    puts "cts: port buffer on [$bterm getName], [llength $loads] loads"
}

# later timing repair takes buffers out of critical paths, port buffers too, so these are kept
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getITermCount] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        $buffer setDoNotTouch 1
    }
}
detailed_placement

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
    set clock_net [odb::dbNet_create $block "${name}_clock"]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    [$macro findITerm A_CLK] connect $clock_net
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set gap [expr {round($halo * $dbu)}]
    set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + $gap : [$box yMin] - $gap - round($row_height * $dbu)}]
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED

    # climb the output registers' branch one level at a time, trying at each level the net whose
    # driver is nearest the clock pin among those below the kit's limit of 8 loads. The leaf nets are
    # full and a level is worth about half a nanosecond, so the lead comes out at 0.4 to 0.6 ns.
    set level [lsort -unique [lmap register $registers {[$register findITerm CLK] getNet}]]
    set source NULL
    while {$source eq "NULL" && [llength $level]} {
        set candidates {}
        foreach net $level {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [$net getITermCount] > 8} continue
            lassign [$driver getAvgXY] found x y
            lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        }
        if {[llength $candidates]} {
            set net [lindex [lsort -integer -index 1 $candidates] 0 0]
            [$buffer findITerm A] connect $net
            set macro_arrival [late_arrival [get_pins [$macro getName]/A_CLK]]
            if {$macro_arrival <= $target} {
                set source $net
                break
            }
            [$buffer findITerm A] disconnect
        }
        set level [lsort -unique [lsearch -inline -all -not [lmap net $level {parent_net $net}] NULL]]
    }
    if {$source eq "NULL"} {
        error "cts: no level of the tree clocks [$macro getName] $data_clock_lead ns early"
    }

    puts $taps [format "%s registers %d at %.3f ns, macro clock %.3f ns from %s, lead %.3f ns" \
        [$macro getName] [llength $registers] $register_arrival $macro_arrival [$source getName] \
        [expr {$register_arrival - $macro_arrival}]]
}
close $taps
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 600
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
