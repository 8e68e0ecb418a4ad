# gatesyn tools/synth.tcl THREAD_CONTEXTS OUT_DIR SOURCES...
lassign $argv thread_contexts out
set sources [lrange $argv 2 end]
set kit build/kit
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
file mkdir $out

# libraries
# the first Liberty file sets the units, so the memories come last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty [glob $kit/lib/${memory}_slow_*.lib]
}
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/lef/$memory.lef
}
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

# registers stay as written
# joined or inverted registers would defeat the sign-off netlist check, which pairs them with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top core -parameter THREADS=$thread_contexts {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

set_thread_count 4
synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/core.v
