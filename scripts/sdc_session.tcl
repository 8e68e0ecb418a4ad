# One timing session of a mode's constraints on the routed layout at one corner, for the hand-off
# SDC. The block's constraints count the port delays from the mean clock arrival at the registers,
# which they take from the sign-off command's SDC procedures. After the layout's parasitics are
# read, this session evaluates each such reference and writes
#   reference VARIABLE {ARGUMENTS}
# and then the worst setup and hold slack through every signal port:
#   slack PORT MAX MIN        (or: constant PORT VALUE)
# scripts/handoff_sdc.py writes the hand-off SDC from the references and compares the slacks of a
# session on the original constraints with one on the hand-off SDC.
source flow/settings.tcl
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set sdc $::env(SDC)

set libraries [glob -nocomplain $kit/lib/sg13g2_stdcell_${corner}_*.lib]
foreach memory $memories {
    lappend libraries {*}[glob -nocomplain $kit/lib/${memory}_${corner}_*.lib]
}
if {[llength $libraries] != [llength $memories] + 1} {
    error "sdc_session: found [llength $libraries] libraries for corner $corner in $kit/lib"
}
foreach library $libraries {
    read_liberty $library
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/lef/$memory.lef
}
read_def $layout

# parasitics first, so that the references are chosen on the routed clock tree as sign-off chooses
# them, and again after the constraints, whose loads are timed only once the parasitics are read
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
puts $out [list corner $corner]
puts $out [list sdc $sdc]

# every line of the form: set NAME [at_mean_arrival CLOCK]
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
foreach line $lines {
    if {[regexp {^\s*set\s+(\S+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$} $line -> name clock]} {
        # a reference pin comes back as an object: it is written by its hierarchical name
        set arguments {}
        set pin_next 0
        foreach argument [at_mean_arrival $clock] {
            if {$pin_next} {
                set argument [get_full_name $argument]
                set pin_next 0
            } elseif {$argument eq "-reference_pin"} {
                set pin_next 1
            }
            lappend arguments $argument
        }
        puts $out [list reference $name $arguments]
    } elseif {[regexp {at_mean_arrival} $line]} {
        error "sdc_session: a call that this script can't resolve: $line"
    }
}

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] ni {input output}} continue
    set constant [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$constant ne "X"} {
        puts $out [list constant $name $constant]
        continue
    }
    puts $out [list slack $name [get_property $port slack_max] [get_property $port slack_min]]
}
puts $out end
close $out
