source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)

# layout
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/lef/$memory.lef
}
read_def $flow_dir/$stage.def

# nominal extraction
# Every cut keeps the technology LEF's resistance (Cont 22 ohms, Via1 to Via4 20, TopVia1 4,
# TopVia2 2.2), which is what sign-off extracts with, so no set_layer_rc is sourced here.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit/rc/IHP_rcx_patterns.rules
write_spef $flow_dir/${stage}_typ.spef

# corners
# the kit's rules are nominal, so the slow and fast files scale the capacitance by the spread of
# its other rule sets (plus and minus 12%) and keep the resistance
set nominal [open $flow_dir/${stage}_typ.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [open $flow_dir/${stage}_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
}
