source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $cpu_threads

proc find_macros {block substring master count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string first $substring [$inst getName]] >= 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count instances of $master named *$substring* expected, [llength $found] found"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc macro_size {block inst} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    list [expr {[[$inst getMaster] getWidth] / $dbu}] [expr {[[$inst getMaster] getHeight] / $dbu}]
}

# north macros stand on the highest row edge inside the core
proc strip_y {edge height} {
    global core_y0 core_y1 row_height
    if {$edge eq "south"} {
        return $core_y0
    }
    expr {$core_y0 + floor(($core_y1 - $core_y0 - $height) / $row_height) * $row_height}
}

# the group before the gap starts at the west edge and the group after it at the east edge
proc place_strip {block strip edge orientation} {
    global core_x0 core_x1 macro_spacing site_width
    set west {}
    set east {}
    set group west
    foreach entry $strip {
        if {$entry eq "gap"} {
            set group east
            continue
        }
        lassign $entry substring master count
        lappend $group {*}[find_macros $block $substring $master $count]
    }
    set x $core_x0
    foreach inst $west {
        lassign [macro_size $block $inst] width height
        place_macro -macro_name [$inst getName] -location [list $x [strip_y $edge $height]] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {ceil(($x + $width + $macro_spacing) / $site_width) * $site_width}]
    }
    set gap_west [expr {$x - $macro_spacing}]
    set x $core_x1
    foreach inst [lreverse $east] {
        lassign [macro_size $block $inst] width height
        set x [expr {floor(($x - $width) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x [strip_y $edge $height]] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x - $macro_spacing}]
    }
    set gap_east [expr {$x + $macro_spacing}]
    return [list $west $gap_west $gap_east $east]
}

# libraries
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/lef/$memory.lef
}
read_liberty $kit/lib/sg13g2_stdcell_$slow_corner.lib
foreach memory $memories {
    read_liberty [glob $kit/lib/${memory}_slow_*.lib]
}

# design
read_verilog $::env(NETLIST)
link_design core
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# each flop counts as its scan twin, because the core must hold the netlist after scan insertion
set twins [dict create {*}$scan_pairs]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# the outline stays as frozen, whatever the netlist measures now
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $die_margin_x}]
set die_height [expr {$core_y1 + $die_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks
# the cells sit on a 0.48 by 0.42 grid, which the platform's track pitches miss on Metal1, Metal3 and Metal5
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks $top_layer -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $signal_layers

# macros
set north [place_strip $block $north_strip north $north_orientation]
set south [place_strip $block $south_strip south $south_orientation]
lassign $north north_west north_gap_west north_gap_east north_east
lassign $south south_west south_gap_west south_gap_east south_east
foreach {side west east} [list north $north_gap_west $north_gap_east south $south_gap_west $south_gap_east] {
    if {$east - $west < $min_pin_gap + 2 * $halo} {
        error "floorplan: the $side strip leaves [format %.1f [expr {$east - $west}]] um for its pins"
    }
}

# keep-outs
# rows stop a halo short of every macro, so that no rail runs into a macro's Metal1 obstruction
cut_rows -halo_width_x $halo -halo_width_y $halo
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $halo)}]
    set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $halo)}]
    set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $halo)}]
    set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}
foreach group [list [lindex $north 0] [lindex $north 3] [lindex $south 0] [lindex $south 3]] {
    foreach left [lrange $group 0 end-1] right [lrange $group 1 end] {
        set x0 [expr {[[$left getBBox] xMax] / double($dbu) + $halo}]
        set x1 [expr {[[$right getBBox] xMin] / double($dbu) - $halo}]
        set y0 [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin]) / double($dbu)}]
        set y1 [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax]) / double($dbu)}]
        if {$x1 > $x0} {
            create_blockage -region [list $x0 $y0 $x1 $y1] -soft
        }
    }
}

# pins
set edges {}
set edge ""
set file [open $pin_order]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {$line in {north south west}} {
        set edge $line
        continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $line} {
            lappend bits [list -1 $name]
        } elseif {[string first {[} $line] < 0 && [regexp "^$line\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: $pin_order names $line, which is no port of core"
    }
    foreach bit [lsort -integer -index 0 $bits] {
        dict lappend edges $edge [lindex $bit 1]
    }
}
close $file

set south_top [expr {[[[lindex $south 0 0] getBBox] yMax] / double($dbu) + $halo}]
set north_bottom [expr {[[[lindex $north 0 0] getBBox] yMin] / double($dbu) - $halo}]
foreach {edge low high} [list north [expr {$north_gap_west + $halo}] [expr {$north_gap_east - $halo}] \
                              south [expr {$south_gap_west + $halo}] [expr {$south_gap_east - $halo}] \
                              west $south_top $north_bottom] {
    set names [dict get $edges $edge]
    set step [expr {($high - $low) / ([llength $names] + 1)}]
    set index 0
    foreach name $names {
        incr index
        switch $edge {
            north {
                set location [list [snap [expr {$low + $index * $step}] 0.48] $die_height]
                set layer $vertical_pin_layer
            }
            south {
                set location [list [snap [expr {$low + $index * $step}] 0.48] 0]
                set layer $vertical_pin_layer
            }
            west {
                set location [list 0 [snap [expr {$high - $index * $step}] 0.42]]
                set layer $horizontal_pin_layer
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports missing from $pin_order: $unplaced"
}

# scan flops
# the scan twins have two pins more, which swapMaster refuses, so each flop is rebuilt under its own name.
# scan data inputs stay open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $name]] $instance_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# record
set report [open $flow_dir/floorplan.rpt w]
puts $report "core_width_um [format %.2f $core_width]"
puts $report "core_height_um [format %.2f $core_height]"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $report "scan_flops $swapped"
close $report
puts [exec cat $flow_dir/floorplan.rpt]

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
