# Pixel packer and tile buffer, one flat level in ASAP7.
# Limits from the specification. Paths, modes' SDC files and lists that
# follow the implementation stay in signoff/pixel_packer.toml.

kind = "block"
kit = "asap7"

# Planned size, from the requirements' estimate of about 82,000 cells.
cells = 82000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7; M8 and M9 carry the supplies.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAMs have no power model, so each macro is counted at 1.5 mW.
[power.macro_mw]
fakeregfile_128x64 = 1.5

# Clocks, by mode. Scan shift runs both clocks at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Port budgets, by interface and mode.
# West: quad input, valid/ready.
[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# West: register ring, 40% of the ring period.
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# East: read port (credit based) and write-back port (valid/ready).
[[timing.port]]
name = ["rd_*", "wb_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# North: tile load/store to a distant neighbor.
[[timing.port]]
name = ["tls_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# Scan ports in every mode, and every other port in scan shift.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: a fully covered tile in rasterizer order must
# deliver at least 0.75 L quads a cycle, with L = BEAT_QUADS.
[[goal]]
figure = "sustained_quads_per_kcycle_per_slot"
value = "bench_quads_per_kcycle / bench_beat_quads"
min = 750

[[goal]]
figure = "bench_beat_quads"
min = 4
max = 8

# Outline fixed at RTL freeze: the 2:1 die of 152.982 x 306.180 um
# (46,840.029 um2), which gives 56% starting utilization of the frozen netlist.
[[goal]]
figure = "die_area_um2"
max = 46840.03
