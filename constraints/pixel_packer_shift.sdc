# Pixel packer, scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macros have a typical view only, so they get twice the
# derate of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set outside [expr {0.4 * $shift_period}]

# Ports on core_clk, scan chains 0 to 31 included. Scan enable is not held
# at 1 here but timed from its port, because it falls after the last shift
# edge and must settle before the capture edge one period later. Its paths to
# the ring stop's scan flops end on ring_clk, which the tester drives with the
# same waveform, so they are timed over one period too. The capture paths are
# timed here as well, at the shift period.
set core_in [get_ports {quad_valid[*] quad_desc[*] rd_credit wb_valid wb_wave[*] wb_lane[*] wb_slot_valid[*] wb_data[*] wb_mask[*] tls_req_valid tls_req_store tls_req_index[*] tls_req_data[*] tls_rsp_ready}]
set core_out [get_ports {quad_ready rd_valid rd_wave[*] rd_lane[*] rd_last rd_state[*] rd_slot_valid[*] rd_coverage[*] rd_position[*] rd_primitive[*] rd_data[*] wb_ready tls_req_ready tls_rsp_valid tls_rsp_index[*] tls_rsp_data[*] tls_idle}]
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $outside $core_in
set_input_delay {*}$core -min 0 $core_in
set_input_delay {*}$core -max $outside [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $outside $core_out
set_output_delay {*}$core -min 0 $core_out
set_output_delay {*}$core -max $outside [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Ports on ring_clk, scan chain 32 included
set ring_in [get_ports {ring_in_valid ring_in_data[*] scan_in[32]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[32]}]
set_input_delay {*}$ring -max $outside $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max $outside $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Both resets are asynchronous at the port and feed only two-stage
# synchronizers. Their wire to the first stage keeps the functional bound, and
# hold means nothing for a signal that has no clock.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 500
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossing registers of the register ring handshake
set ring_crossing [get_cells {u_ring_node.ring_request* u_ring_node.ring_write* u_ring_node.ring_address*}]
set core_crossing [get_cells {u_config_regs.core_acknowledge* u_config_regs.core_read_data*}]

# Register ring handshake. The tester drives both clocks from one clock, so
# in this mode the crossing paths are timed as paths of one clock. Setup keeps
# the functional bound of one core cycle (769 ps), starting at the crossing
# registers, so that shift timing passes no longer wire than the functional
# mode allows. Hold is timed as for any other path, because a capture edge can
# change the stop's request, address and data while the core flops behind them
# capture.
set_max_delay -ignore_clock_latency -from $ring_crossing -to [get_clocks core_clk] 769
set_max_delay -ignore_clock_latency -from $core_crossing -to [get_clocks ring_clk] 769
