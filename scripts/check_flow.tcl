# FLOW_DIR=... [LAYOUT=final|eco] [PENDING=signoff/pending] [SDC=constraints/func.sdc] openroad -exit scripts/check_flow.tcl
set flow_dir $::env(FLOW_DIR)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "final"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# open items
# Each row of the pending file is a key and its reason; * stands for any text. The keys of these
# checks are the project's own, so they carry no colon.
set open_keys {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key]} {
            lappend open_keys $key
        }
    }
    close $handle
}

set failures 0
proc verdict {key passed text} {
    global open_keys failures
    if {$passed} {
        puts "pass $key: $text"
        return
    }
    foreach open $open_keys {
        if {[string match $open $key]} {
            puts "open $key: $text (listed as $open)"
            return
        }
    }
    puts "FAIL $key: $text"
    incr failures
}

# design
read_lef build/kit/lef/sg13g2_tech.lef
read_lef build/kit/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef build/kit/lef/$memory.lef
}
read_liberty build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty [lindex [glob build/kit/lib/${memory}_slow_*.lib] 0]
}
read_def $flow_dir/$layout.def

# constraints that match nothing
# The timer warns for every object that an SDC command names and does not find.
set log_file $flow_dir/check_flow_sdc.log
set clock_tree_built 1
sta::redirect_file_begin $log_file
read_sdc $sdc_file
sta::redirect_file_end
set handle [open $log_file]
set unmatched [regexp -all -line {not found|matches nothing|no objects} [read $handle]]
close $handle
verdict flow_sdc [expr {$unmatched == 0}] "$unmatched constraint objects match nothing"

# unconstrained endpoints
read_spef $flow_dir/${layout}_slow.spef
set_propagated_clock [all_clocks]
sta::redirect_file_begin $flow_dir/check_flow_setup.log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set handle [open $flow_dir/check_flow_setup.log]
set setup_text [string trim [read $handle]]
close $handle
set setup_lines [expr {$setup_text eq "" ? 0 : [llength [split $setup_text "\n"]]}]
verdict flow_constrained [expr {$setup_lines == 0}] "check_setup reported $setup_lines lines (see check_flow_setup.log)"

# macros and cells placed legally
set block [ord::get_db_block]
set macros 0
set outside 0
set die [$block getDieArea]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        incr macros
        set box [$instance getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
            || ![$instance isFixed]} {
            incr outside
        }
    }
}
verdict flow_macros [expr {$macros == 10 && $outside == 0}] "$macros macros, $outside outside the die or not fixed"
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict flow_placement $placement_ok "check_placement"

# supplies connected
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict flow_grid_$net $connected "check_power_grid on $net"
}

# every signal net routed
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
verdict flow_unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires"

# router violations
set drc_file $flow_dir/[dict get {final route_drc.rpt eco eco_drc.rpt} $layout]
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    verdict flow_router_violations [expr {$markers == 0}] "$markers router violations"
} else {
    verdict flow_router_violations 0 "no router report $drc_file"
}

# slack at the slow corner on the flow's extraction, which is made as sign-off makes it
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
verdict flow_setup_slow [expr {$setup_slack >= 0}] [format "worst setup slack %.3f ns" [expr {$setup_slack * 1e9}]]
verdict flow_hold_slow [expr {$hold_slack >= 0}] [format "worst hold slack %.3f ns" [expr {$hold_slack * 1e9}]]

puts "check_flow: $failures unlisted failures"
if {$failures} {
    exit 1
}
