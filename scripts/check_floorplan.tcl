# openroad -exit scripts/check_floorplan.tcl, with DEF and STAGE (floorplan or place) in the environment
source flow/settings.tcl
set stage $::env(STAGE)
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/lef/$memory.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

# outline
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
result outline [expr {abs($width / $height - $aspect_ratio) < 0.05}] \
    "core [format %.1f $width] by [format %.1f $height] um, long edges north and south"

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]
if {$stage eq "floorplan"} {
    result utilization [expr {abs($used - 100 * $utilization) < 0.5}] "[format %.2f $used]% against [expr {100 * $utilization}]% at the floorplan"
} else {
    result utilization [expr {$used < 100 * $utilization + 15}] "[format %.2f $used]% after placement, at most [expr {100 * $utilization + 15}]%"
}

# macros
set expected 0
foreach edge {north south} {
    set strip [set ${edge}_strip]
    set orientation [set ${edge}_orientation]
    set order {}
    set gap_index -1
    foreach entry $strip {
        if {$entry eq "gap"} {
            set gap_index [llength $order]
            continue
        }
        lassign $entry substring master count
        incr expected $count
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master && [string first $substring [$inst getName]] >= 0} {
                lappend found $inst
            }
        }
        result "macro $substring" [expr {[llength $found] == $count}] "[llength $found] of $count instances of $master"
        foreach inst $found {
            set box [$inst getBBox]
            set at_edge [expr {$edge eq "north" ? $core_y1 - [$box yMax] / $dbu < $row_height : abs([$box yMin] / $dbu - $core_y0) < 0.01}]
            result "orientation [$inst getName]" [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] eq "FIRM"}] \
                "[$inst getOrient] [$inst getPlacementStatus], $orientation FIRM wanted"
            result "strip [$inst getName]" $at_edge "on the $edge edge of the core"
            lappend order [list $substring [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
        }
    }
    set by_x [lsort -real -index 1 $order]
    set wanted [lmap item $order {lindex $item 0}]
    set placed [lmap item $by_x {lindex $item 0}]
    result "order $edge" [expr {$wanted eq $placed}] "west to east: $placed"
    set west_end [lindex $by_x [expr {$gap_index - 1}] 2]
    set east_start [lindex $by_x $gap_index 1]
    set ${edge}_gap [list $west_end $east_start]
    result "gap $edge" [expr {$east_start - $west_end >= $min_pin_gap + 2 * $halo}] \
        "[format %.1f [expr {$east_start - $west_end}]] um between the strip's halves"
}
result "macro count" [expr {[llength $macros] == $expected}] "[llength $macros] macros, $expected in the strips"

# keep-outs
foreach inst $macros {
    set box [$inst getBBox]
    set need [list [expr {max($core_x0, [$box xMin] / $dbu - $halo)}] [expr {max($core_y0, [$box yMin] / $dbu - $halo)}] \
                   [expr {min($core_x1, [$box xMax] / $dbu + $halo)}] [expr {min($core_y1, [$box yMax] / $dbu + $halo)}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMin] / $dbu <= [lindex $need 0] + 0.01 && [$area yMin] / $dbu <= [lindex $need 1] + 0.01 &&
            [$area xMax] / $dbu >= [lindex $need 2] - 0.01 && [$area yMax] / $dbu >= [lindex $need 3] - 0.01} {
            set covered 1
        }
    }
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
        set cell [$other getBBox]
        if {[$cell xMax] / $dbu > [lindex $need 0] && [$cell xMin] / $dbu < [lindex $need 2] &&
            [$cell yMax] / $dbu > [lindex $need 1] && [$cell yMin] / $dbu < [lindex $need 3]} {
            incr intruders
        }
    }
    result "halo [$inst getName]" [expr {$covered && $intruders == 0}] "hard blockage of $halo um: $covered, cells inside: $intruders"
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result "channels" [expr {$soft >= 6}] "$soft soft blockages between neighbouring macros"

# pins
set file [open $pin_order]
set edge ""
set listed {}
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$line in {north south west}} {
        set edge $line
        continue
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $line || ([string first {[} $line] < 0 && [regexp "^$line\\\[\\d+\\\]\$" $name])} {
            dict set listed $name $edge
        }
    }
}
close $file
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed $name]} {
        lappend misplaced "$name unlisted"
        continue
    }
    set edge [dict get $listed $name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[$box getTechLayer] getName]
            switch $edge {
                north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq $vertical_pin_layer && $x > [lindex $north_gap 0] && $x < [lindex $north_gap 1]}] }
                south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq $vertical_pin_layer && $x > [lindex $south_gap 0] && $x < [lindex $south_gap 1]}] }
                west { set ok [expr {[$box xMin] == [$die xMin] && $layer eq $horizontal_pin_layer}] }
            }
            if {!$ok} {
                lappend misplaced "$name at [format %.2f $x] [format %.2f $y] on $layer"
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
    }
}
result "pin sides" [expr {![llength $misplaced]}] "misplaced: [lrange $misplaced 0 9]"

# routing layers
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getName] ni [list $rail_layer $strap_layer $top_layer]} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
result "supply layers" [expr {![llength $high]}] "grid on $rail_layer, $strap_layer and $top_layer only: [lrange [lsort -unique $high] 0 4]"
result "signal layers" [expr {$top_level == 5 && [string match Metal* [lindex [split $signal_layers -] 0]]}] "signals on $signal_layers"

if {$stage eq "place"} {
    # scan chains
    # scan data pins and scan outputs that a net reaches, through buffers and inverters too
    proc reached {net} {
        set found {}
        set nets [list $net]
        while {[llength $nets]} {
            set current [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [$bterm getName]
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found $iterm
                } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                    lappend nets [[[$iterm getInst] findITerm X] getNet]
                } elseif {[string match sg13g2_inv_* [$master getName]]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        return $found
    }

    proc clock_port {iterm} {
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            set next NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set inst [$candidate getInst]
                    set next [$inst findITerm CLK]
                    if {$next eq "NULL"} {
                        set next [$inst findITerm A]
                    }
                }
            }
            if {$next eq "NULL"} break
            set net [$next getNet]
        }
        return ""
    }

    set flops 0
    set plain 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $name]} {
            incr flops
        } elseif {[string match sg13g2_df* $name]} {
            incr plain
        }
    }
    result "scan flops" [expr {$plain == 0}] "$flops scan flops, $plain flops without scan"

    set lengths {}
    set stitched 0
    for {set chain 0} {$chain <= $core_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set targets [expr {$net eq "NULL" ? {} : [reached $net]}]
        set length 0
        set domains {}
        set last ""
        set ok 1
        while {$ok} {
            if {[llength $targets] != 1} {
                set ok 0
                break
            }
            set target [lindex $targets 0]
            if {$target eq "scan_out\[$chain\]"} break
            if {[string match scan_* $target]} {
                set ok 0
                break
            }
            set flop [$target getInst]
            dict incr domains [clock_port [$flop findITerm CLK]]
            set last [$flop getName]
            incr length
            set targets [reached [[$flop findITerm Q] getNet]]
            if {$length > $flops} {
                set ok 0
            }
        }
        set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
        set one_domain [expr {[dict size $domains] == 1 && [dict exists $domains $wanted]}]
        set clean_end [expr {![string match $synchronizer_first_stage $last]}]
        result "chain $chain" [expr {$ok && $one_domain && $clean_end}] \
            "$length flops on [dict keys $domains], last [expr {$clean_end ? "is no" : "is a"}] synchronizer first stage"
        if {$chain != $ring_chain} {
            lappend lengths $length
        }
        incr stitched $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result "chain balance" [expr {$spread <= 1}] "chains 0 to [expr {$core_chains - 1}] differ by $spread flops"
    result "chain coverage" [expr {$stitched == $flops}] "$stitched of $flops scan flops in chains"
}

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
