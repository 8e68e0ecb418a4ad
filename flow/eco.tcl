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
# sign-off's own extraction is read where a sign-off run has made one, and the flow's otherwise,
# while the nets that the repair changes are estimated from their new global routes
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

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
set_thread_count 8
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -output_drc $flow_dir/eco_drc.rpt \
    -verbose 1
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

# parasitics of the repaired layout
# the slow and fast files scale the nominal capacitance by 1.12 and 0.88, as the final stage does
extract_parasitics -ext_model_file $kit/rc/IHP_rcx_patterns.rules
write_spef $flow_dir/eco_typ.spef
set nominal [open $flow_dir/eco_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $flow_dir/eco_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $corner $flow_dir/eco_$corner.spef
}

# reports
set reports $flow_dir/eco_timing.rpt
set summary [open $reports w]
puts $summary "eco: $added cells added, $resized resized, $moved moved, [dict size $touched] nets rerouted"
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $reports
foreach corner {slow fast} {
    set summary [open $reports a]
    puts $summary "corner $corner"
    close $summary
    report_checks -path_delay max -scenes $corner -format slack_only >> $reports
    report_checks -path_delay min -scenes $corner -format slack_only >> $reports
}
report_worst_slack -max >> $reports
report_worst_slack -min >> $reports
report_tns >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports
