source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $cpu_threads

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# a band runs east along its upper half and back west along its lower half, so that the chain
# starts and ends near its ports on the west edge
proc order_band {flops} {
    set by_height [lsort -real -decreasing -index 2 $flops]
    set half [expr {[llength $by_height] / 2}]
    set east [lsort -real -increasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
    set west [lsort -real -decreasing -index 1 [lrange $by_height $half end]]
    set order [lmap flop [concat $east $west] {lindex $flop 0}]

    # a chain never ends on the first stage of a synchronizer
    global synchronizer_first_stage
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $synchronizer_first_stage [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
        error "place: a scan chain holds only synchronizer stages"
    }
    set last [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $last
    return $order
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# the tie-off of scan_out from synthesis is removed, and a buffer drives the port so that the last
# flop keeps its own output net
proc stitch_chain {block index flops} {
    set previous [port_net $block "scan_in\[$index\]"]
    set count 0
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${index}_$count"]
            $output connect $previous
        }
        incr count
    }

    set out [port_net $block "scan_out\[$index\]"]
    set loose {}
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend loose [$iterm getInst]
            $iterm disconnect
        }
    }
    while {[llength $loose]} {
        set inst [lindex $loose 0]
        set loose [lrange $loose 1 end]
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
                set used 1
            }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
            $iterm disconnect
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend loose [$other getInst]
                }
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
        odb::dbInst_destroy $inst
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    return $count
}

# registers that a macro output drives directly are fixed in the first free row outside the halo, at their pins
proc seat_output_registers {block macro} {
    global halo row_height site_width
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set box [$macro getBBox]
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
                lappend registers [list [$load getInst] [expr {[lindex [$iterm getAvgXY] 1] / $dbu}]]
            }
        }
    }
    set core [$block getCoreArea]
    set row_origin [expr {[$core yMin] / $dbu}]
    if {[$macro getOrient] eq "MX"} {
        set first_row [expr {$row_origin + ceil(([$box yMax] / $dbu + $halo - $row_origin) / $row_height) * $row_height}]
        set step $row_height
    } else {
        set first_row [expr {$row_origin + floor(([$box yMin] / $dbu - $halo - $row_height - $row_origin) / $row_height) * $row_height}]
        set step [expr {-$row_height}]
    }
    set row_ends {}
    foreach register [lsort -real -index 1 $registers] {
        lassign $register inst pin_x
        set width [expr {[[$inst getMaster] getWidth] / $dbu}]
        set x [expr {round(($pin_x - $width / 2) / $site_width) * $site_width}]
        set x [expr {max($x, [$core xMin] / $dbu)}]
        set x [expr {min($x, floor(([$core xMax] / $dbu - $width) / $site_width) * $site_width)}]
        set row 0
        while {[dict exists $row_ends $row] && [dict get $row_ends $row] > $x} {
            incr row
        }
        set y [expr {$first_row + $row * $step}]
        set orient [expr {round(($y - $row_origin) / $row_height) % 2 ? "MX" : "R0"}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        dict set row_ends $row [expr {$x + $width}]
    }
    return [llength $registers]
}

# libraries and design
read_db $flow_dir/pdn.odb
read_liberty $kit/lib/sg13g2_stdcell_$slow_corner.lib
foreach memory $memories {
    read_liberty [glob $kit/lib/${memory}_slow_*.lib]
}
read_sdc constraints/func.sdc
# the test inputs stay free in the flow, so that repair also sees the shift paths
unset_case_analysis [get_ports {scan_en test_mode}]
source $kit/rc/setRC.tcl
set block [ord::get_db_block]

# macro output registers
# the read paths leave no time for wire or buffers between a macro and its output register
set seated 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr seated [seat_output_registers $block $inst]
    }
}
puts "seated $seated macro output registers"

# global placement
global_placement -density $place_density -timing_driven

# scan chains
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set port [clock_port [$inst findITerm CLK]]
    switch $port {
        clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default { error "place: [$inst getName] is clocked from '$port', not from clk or ring_clk" }
    }
}
set core_flops [lsort -real -decreasing -index 2 $core_flops]
set total [llength $core_flops]
set start 0
set chains [open $flow_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set size [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
    set band [lrange $core_flops $start [expr {$start + $size - 1}]]
    incr start $size
    puts $chains "chain $chain clk [stitch_chain $block $chain [order_band $band]]"
}
puts $chains "chain $ring_chain ring_clk [stitch_chain $block $ring_chain [order_band $ring_flops]]"
close $chains
puts [exec cat $flow_dir/scan_chains.rpt]

# placement repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# reports
set reports $flow_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports
report_checks -path_delay min -group_path_count 5 >> $reports
report_worst_slack -max >> $reports
report_worst_slack -min >> $reports
report_tns >> $reports
set data_outputs [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "direction == output"]
report_checks -path_delay max -through $data_outputs -group_path_count 4 -format full_clock_expanded > $flow_dir/place_sram_read.rpt
report_design_area > $flow_dir/place_area.rpt

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
