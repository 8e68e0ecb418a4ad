source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set corner $::env(CORNER)
set_thread_count $cpu_threads

# one corner a session, so that every arc of the model is this corner's
read_liberty [glob $kit/lib/sg13g2_stdcell_${corner}_*.lib]
foreach memory $memories {
    read_liberty [glob $kit/lib/${memory}_${corner}_*.lib]
}
read_db $flow_dir/eco.odb

# the constraints carry no driving cell, which the model would add into every input arc, and no
# derates, because the chip applies its own on-chip variation to the model's arcs
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $flow_dir/eco_$corner.spef

# the layout tool's own timing settings for the model, where it has any
if {[info exists ::env(VIEWS_HOOK)]} {
    source $::env(VIEWS_HOOK)
}

write_timing_model -library_name core_$corner -cell_name core $::env(LIBERTY)
