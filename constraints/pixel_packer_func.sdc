# Pixel packer, functional mode (ps, fF)

# Clocks
set core_period 769
set ring_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift off. Scan enable is tied low outside test, so the functional
# mode holds it at 0; the shift mode times it.
set_case_analysis 0 [get_ports scan_en]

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

# West, quad input
set quad_in [get_ports {quad_valid[*] quad_desc[*]}]
set_input_delay {*}$core -max 300 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max 300 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# East, read port
set_input_delay {*}$core -max 290 [get_ports rd_credit]
set_input_delay {*}$core -min 0 [get_ports rd_credit]
set rd_out [get_ports {rd_valid rd_wave[*] rd_lane[*] rd_last rd_state[*] rd_slot_valid[*] rd_coverage[*] rd_position[*] rd_primitive[*] rd_data[*]}]
set_output_delay {*}$core -max 290 $rd_out
set_output_delay {*}$core -min 0 $rd_out

# East, write-back port
set wb_in [get_ports {wb_valid wb_wave[*] wb_lane[*] wb_slot_valid[*] wb_data[*] wb_mask[*]}]
set_input_delay {*}$core -max 290 $wb_in
set_input_delay {*}$core -min 0 $wb_in
set_output_delay {*}$core -max 290 [get_ports wb_ready]
set_output_delay {*}$core -min 0 [get_ports wb_ready]

# North, tile load/store
set tls_in [get_ports {tls_req_valid tls_req_store tls_req_index[*] tls_req_data[*] tls_rsp_ready}]
set tls_out [get_ports {tls_req_ready tls_rsp_valid tls_rsp_index[*] tls_rsp_data[*] tls_idle}]
set_input_delay {*}$core -max 390 $tls_in
set_input_delay {*}$core -min 0 $tls_in
set_output_delay {*}$core -max 390 $tls_out
set_output_delay {*}$core -min 0 $tls_out

# West, register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan, chains 0 to 31 on core_clk and chain 32 on ring_clk
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[32]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[32]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[32]}]

# Both resets are asynchronous at the port and feed only two-stage
# synchronizers. Their wire to the first stage is bounded to well inside a core
# cycle, and hold means nothing for a signal that has no clock.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 500
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossing registers of the register ring handshake
set ring_crossing [get_cells {u_ring_node.ring_request* u_ring_node.ring_write* u_ring_node.ring_address*}]
set core_crossing [get_cells {u_config_regs.core_acknowledge* u_config_regs.core_read_data*}]

# Register ring handshake. Request and acknowledge cross through two-stage
# synchronizers while address and data are held. Each crossing path is bounded
# to one core cycle, so the held bits settle before the synchronized request or
# acknowledge can select them, and hold does not apply between unrelated clocks.
# The bounds start at the crossing registers by name. Started at a whole clock,
# they were carried on every path of that clock, which slowed every port's
# path search in the sign-off's audit.
set_max_delay -ignore_clock_latency -from $ring_crossing -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from $core_crossing -to [get_clocks ring_clk] $core_period
set_false_path -hold -from $ring_crossing -to [get_clocks core_clk]
set_false_path -hold -from $core_crossing -to [get_clocks ring_clk]
