# Top around one pixel_packer timing view, scan shift mode (ps, fF)

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports *]

# Derates of the drivers. The view holds the block's own in every arc, so
# its cell is left out.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */pixel_packer]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */pixel_packer]

# Port budgets count from the mean clock arrival at the block's registers,
# which lies inside the view. block_arrival(CLOCK,early|late) gives it from
# the flat block at this corner, counted from the clock's edge at the top's
# port, so the driver of the clock port is in it.
proc port_budget {kind clock max ports} {
    set early $::block_arrival($clock,early)
    set late $::block_arrival($clock,late)
    if {$kind eq "in"} {
        set_input_delay -clock $clock -max [expr {$late + $max}] $ports
        set_input_delay -clock $clock -min $early $ports
    } else {
        set_output_delay -clock $clock -max [expr {$max - $early}] $ports
        set_output_delay -clock $clock -min [expr {-$late}] $ports
    }
}
set outside [expr {0.4 * $shift_period}]

# Ports on core_clk, scan chains 0 to 31 included. Scan enable is timed
# from its port, as in the block's shift mode.
set core_scan_in [list scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget in core_clk $outside [get_ports {quad_valid[*] quad_desc[*] rd_credit wb_valid wb_wave[*] wb_lane[*] wb_slot_valid[*] wb_data[*] wb_mask[*] tls_req_valid tls_req_store tls_req_index[*] tls_req_data[*] tls_rsp_ready}]
port_budget in core_clk $outside [get_ports $core_scan_in]
port_budget out core_clk $outside [get_ports {quad_ready rd_valid rd_wave[*] rd_lane[*] rd_last rd_state[*] rd_slot_valid[*] rd_coverage[*] rd_position[*] rd_primitive[*] rd_data[*] wb_ready tls_req_ready tls_rsp_valid tls_rsp_index[*] tls_rsp_data[*] tls_idle}]
port_budget out core_clk $outside [get_ports $core_scan_out]

# Ports on ring_clk, scan chain 32 included
port_budget in ring_clk $outside [get_ports {ring_in_valid ring_in_data[*] scan_in[32]}]
port_budget out ring_clk $outside [get_ports {ring_out_valid ring_out_data[*] scan_out[32]}]

# Both resets are asynchronous at the port, so hold does not apply. Their
# bound to the first synchronizer stage is the block's (Integration notes).
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 500
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The register ring handshake crosses between the clocks inside the block
# only, so no path at the top crosses between them.
