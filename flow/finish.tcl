source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $cpu_threads

read_db $flow_dir/route.odb

# final database, layout and netlist
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/final.lef
