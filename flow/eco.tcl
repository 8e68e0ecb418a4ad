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
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source flow/wire_values.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# parasitics
# the final layout's own extraction, made as sign-off makes it, while the nets that the repair
# changes are estimated from their new global routes
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final_$corner.spef
}

# timing before the repair
report_worst_slack -max
report_worst_slack -min
report_tns

# cells before the repair
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# only sizing and buffering, and no change to the clock tree, so that the routed design moves little
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -sequence {size buffer} -skip_last_gasp -setup_margin 0.10
repair_timing -hold -hold_margin 0.05 -hold_missed_only

# legalize new and resized cells
# every unchanged cell is locked, so only the repaired ones move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of the changed nets
set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] master location
        set changed 0
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            set changed 1
        }
        if {$location ne [$inst getLocation]} {
            incr moved
            set changed 1
        }
        if {!$changed} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# detailed route
# the thread count is fixed, so that a rerun gives the same wires
set_thread_count 4
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -output_drc $flow_dir/eco_drc.rpt \
    -verbose 1

# antennas
# rerouted long nets can break the ratio again, so diodes and the router take turns
set diodes 0
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    set before_diodes [llength [get_cells -filter "ref_name == sg13g2_antennanp" *]]
    repair_antennas sg13g2_antennanp -ratio_margin 20
    incr diodes [expr {[llength [get_cells -filter "ref_name == sg13g2_antennanp" *]] - $before_diodes}]
    detailed_route \
        -bottom_routing_layer Metal2 \
        -top_routing_layer Metal5 \
        -output_drc $flow_dir/eco_drc.rpt \
        -verbose 1
}
set_thread_count $cpu_threads

# fill
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
check_placement
check_antennas -report_file $flow_dir/eco_antenna.rpt

# layout and netlist
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $flow_dir/eco.v
write_abstract_lef -bloat_occupied_layers $flow_dir/eco.lef

set summary [open $flow_dir/eco_changes.rpt w]
puts $summary "eco: $added cells added, $resized resized, $moved moved, [dict size $touched] nets rerouted, $diodes diodes"
close $summary
