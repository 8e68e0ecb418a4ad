# clocks
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan and the reset synchronizer bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# fetch link and redirect, north
set fetch_in [get_ports {fetch_valid fetch_thread[*] fetch_pc[*] fetch_instr0[*] fetch_instr1[*] fetch_pred[*]}]
set_input_delay {*}$core_edge -max 3.1 $fetch_in
set_input_delay {*}$core_edge -min 0.0 $fetch_in
set fetch_out [get_ports {fetch_ready[*] redirect_valid redirect_thread[*] redirect_pc[*]}]
set_output_delay {*}$core_edge -max 3.1 $fetch_out
set_output_delay {*}$core_edge -min 0.0 $fetch_out

# bus link, south
set bus_in [get_ports {bus_req_ready bus_resp_valid bus_resp_id[*] bus_resp_data[*] bus_resp_last bus_resp_error}]
set_input_delay {*}$core_edge -max 3.5 $bus_in
set_input_delay {*}$core_edge -min 0.0 $bus_in
set bus_out [get_ports {bus_req_valid bus_req_write bus_req_id[*] bus_req_addr[*] bus_req_data[*] bus_req_strobe[*] bus_req_last bus_resp_ready}]
set_output_delay {*}$core_edge -max 3.5 $bus_out
set_output_delay {*}$core_edge -min 0.0 $bus_out

# register ring, west
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max 25.0 $ring_in
set_input_delay {*}$ring_edge -min 0.0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max 25.0 $ring_out
set_output_delay {*}$ring_edge -min 0.0 $ring_out

# resets
# both resets assert asynchronously and release through two-flop synchronizers, so each is bounded
# to one core period and keeps no hold check. the bound also covers the test_mode bypass to every
# reset pin, which case analysis cuts at sign-off, because the layout leaves test_mode free and must
# repair that path for shift mode.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
set core_senders [get_cells {u_ring.u_registers.acknowledge* u_core_reset.stage2*}]
set ring_receivers [get_cells {u_ring.u_acknowledge_sync.stage* u_ring.u_core_up_sync.stage* u_ring.u_packet.not_done* u_ring.u_packet.request_data*}]
set ring_senders [get_cells {u_ring.u_packet.request*}]
set core_receivers [get_cells {u_ring.u_request_sync.stage* u_ring.u_registers.command_*}]
# every crossing is a request and acknowledge handshake with held data behind a two-flop synchronizer,
# or the clk domain's reset sampled as data by u_core_up_sync. one core period lets the held data settle
# before the synchronized request samples them, and hold has no meaning between clocks without a phase
# relation. the lists name the crossing registers, so any other path between the clocks is timed and
# fails.
set_max_delay 7.8125 -ignore_clock_latency -from $core_senders -to $ring_receivers
set_false_path -hold -from $core_senders -to $ring_receivers
# the request and its fields enter the clk side under the same bound
set_max_delay 7.8125 -ignore_clock_latency -from $ring_senders -to $core_receivers
set_false_path -hold -from $ring_senders -to $core_receivers

# scan ports, west
# the chains carry no data while scan_en is low, but their ports keep the bus link's budget so that
# every chain ends near the west edge
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 3.5 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max 3.5 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$ring_edge -max 25.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 25.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[15]}]
