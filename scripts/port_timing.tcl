source flow/settings.tcl
set layout $::env(LAYOUT)
set corner $::env(CORNER)

# one corner a session, as the timing model was written
set libraries [glob -nocomplain $kit/lib/sg13g2_stdcell_${corner}_*.lib]
foreach memory $memories {
    lappend libraries {*}[glob -nocomplain $kit/lib/${memory}_${corner}_*.lib]
}
if {[llength $libraries] != [llength $memories] + 1} {
    error "port_timing: found [llength $libraries] libraries for corner $corner in $kit/lib"
}
foreach library $libraries {
    read_liberty $library
}

# the router's database where it can be read, else its DEF
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $kit/lef/sg13g2_tech.lef
    read_lef $kit/lef/sg13g2_stdcell.lef
    foreach memory $memories {
        read_lef $kit/lef/$memory.lef
    }
    read_def $layout
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
puts $out "corner $corner"
foreach clock [all_clocks] {
    puts $out "clock [get_name $clock] [lindex [$clock waveform] 0] [$clock period] [get_full_name [lindex [$clock sources] 0]]"
}

# worst path of each kind and transition at every signal port
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set pin [sta::get_port_pin $port]
    set constant [sta::pin_case_logic_value $pin]
    if {$constant ne "X"} {
        puts $out "constant $name $constant"
        continue
    }
    if {$direction eq "output"} {
        set load [sta::port_ext_pin_cap $port max]
        puts $out "load $name $load"
    }
    # the clock of each path is read back from its report
    foreach delay {max min} {
        foreach transition {rise fall} {
            if {$direction eq "input"} {
                set query [list report_checks -${transition}_from $port -path_delay $delay -format json]
            } else {
                set query [list report_checks -${transition}_to $port -path_delay $delay -format json]
            }
            with_output_to_variable text $query
            regsub -all {\s+} $text { } text
            puts $out "path $name $delay $transition $text"
        }
    }
}
puts $out end
close $out
