diff -ru a/constraints/pixel_packer_func.sdc b/constraints/pixel_packer_func.sdc
--- a/constraints/pixel_packer_func.sdc
+++ b/constraints/pixel_packer_func.sdc
@@ -8,7 +8,8 @@
 set_clock_uncertainty -setup 21 [all_clocks]
 set_clock_uncertainty -hold 8 [all_clocks]
 
-# Scan shift off
+# Scan shift off. Scan enable is tied low outside test, so the functional
+# mode holds it at 0; the shift mode times it.
 set_case_analysis 0 [get_ports scan_en]
 
 # Drivers and loads
@@ -90,11 +91,18 @@
 set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 500
 set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
 
+# Crossing registers of the register ring handshake
+set ring_crossing [get_cells {u_ring_node.ring_request* u_ring_node.ring_write* u_ring_node.ring_address*}]
+set core_crossing [get_cells {u_config_regs.core_acknowledge* u_config_regs.core_read_data*}]
+
 # Register ring handshake. Request and acknowledge cross through two-stage
 # synchronizers while address and data are held. Each crossing path is bounded
 # to one core cycle, so the held bits settle before the synchronized request or
-# acknowledge can select them; hold does not apply between unrelated clocks.
-set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
-set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
-set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
-set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
+# acknowledge can select them, and hold does not apply between unrelated clocks.
+# The bounds start at the crossing registers by name. Started at a whole clock,
+# they were carried on every path of that clock, which slowed every port's
+# path search in the sign-off's audit.
+set_max_delay -ignore_clock_latency -from $ring_crossing -to [get_clocks core_clk] $core_period
+set_max_delay -ignore_clock_latency -from $core_crossing -to [get_clocks ring_clk] $core_period
+set_false_path -hold -from $ring_crossing -to [get_clocks core_clk]
+set_false_path -hold -from $core_crossing -to [get_clocks ring_clk]
diff -ru a/constraints/pixel_packer_shift.sdc b/constraints/pixel_packer_shift.sdc
--- a/constraints/pixel_packer_shift.sdc
+++ b/constraints/pixel_packer_shift.sdc
@@ -7,9 +7,6 @@
 set_clock_uncertainty -setup 21 [all_clocks]
 set_clock_uncertainty -hold 8 [all_clocks]
 
-# Scan shift on
-set_case_analysis 1 [get_ports scan_en]
-
 # Drivers and loads
 set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
 set_load 4 [get_ports *]
@@ -31,7 +28,12 @@
 set ring [at_mean_arrival ring_clk]
 set outside [expr {0.4 * $shift_period}]
 
-# Ports on core_clk, scan chains 0 to 31 included
+# Ports on core_clk, scan chains 0 to 31 included. Scan enable is not held
+# at 1 here but timed from its port, because it falls after the last shift
+# edge and must settle before the capture edge one period later. Its paths to
+# the ring stop's scan flops end on ring_clk, which the tester drives with the
+# same waveform, so they are timed over one period too. The capture paths are
+# timed here as well, at the shift period.
 set core_in [get_ports {quad_valid[*] quad_desc[*] rd_credit wb_valid wb_wave[*] wb_lane[*] wb_slot_valid[*] wb_data[*] wb_mask[*] tls_req_valid tls_req_store tls_req_index[*] tls_req_data[*] tls_rsp_ready}]
 set core_out [get_ports {quad_ready rd_valid rd_wave[*] rd_lane[*] rd_last rd_state[*] rd_slot_valid[*] rd_coverage[*] rd_position[*] rd_primitive[*] rd_data[*] wb_ready tls_req_ready tls_rsp_valid tls_rsp_index[*] tls_rsp_data[*] tls_idle}]
 set core_scan_in [list scan_en]
@@ -63,10 +65,16 @@
 set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 500
 set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
 
+# Crossing registers of the register ring handshake
+set ring_crossing [get_cells {u_ring_node.ring_request* u_ring_node.ring_write* u_ring_node.ring_address*}]
+set core_crossing [get_cells {u_config_regs.core_acknowledge* u_config_regs.core_read_data*}]
+
 # Register ring handshake, unrelated clocks in shift too. The crossing paths
 # keep the functional bound of one core cycle (769 ps), so that shift timing
 # passes no longer wire than the functional mode allows; hold does not apply.
-set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 769
-set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 769
-set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
-set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
+# The bounds start at the crossing registers by name, as in the functional
+# mode, so that scan enable's paths into the ring stop keep their clock.
+set_max_delay -ignore_clock_latency -from $ring_crossing -to [get_clocks core_clk] 769
+set_max_delay -ignore_clock_latency -from $core_crossing -to [get_clocks ring_clk] 769
+set_false_path -hold -from $ring_crossing -to [get_clocks core_clk]
+set_false_path -hold -from $core_crossing -to [get_clocks ring_clk]
