source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $cpu_threads

read_db $flow_dir/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# the rails reach TopMetal1 through stacked vias, and the strap pitch stays under the macro spacing
# so that both supplies cross the rails in every channel between macros
define_pdn_grid -name core -pins $top_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $top_layer]

# memories
# Metal5 straps run only over the macros, where they cross the upright Metal4 supply pins.
# over the logic they would lie parallel to the rails, and pdngen cannot stack the rails' vias through them.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid memories -layers [list Metal4 $strap_layer]
add_pdn_connect -grid memories -layers [list $strap_layer $top_layer]

pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt
check_power_grid -net VDD -floorplanning -error_file $flow_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $flow_dir/pdn_VSS.rpt

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
