# Sign-off configuration of pixel_packer, the only level. Limits come from
# the locked file; paths and lists here follow the implementation.
include = "signoff/pixel_packer.limits.toml"
design = "design.json"
# The audits at SS are the longest tool runs. The functional one ran out of
# 180 minutes on a machine 1.7 times slower than the one of release 1.0's
# run, and in release 1.1's release run, with CI beside it for an hour, the
# shift mode's took 186 minutes. Seven times the base time-out gives them 420
# minutes, 2.26 times that, room for a machine twice as slow.
patience = 7

[files]
synth = "build/synth/pixel_packer.v"
def = "build/flow/results/asap7/pixel_packer/timing_eco/6_final.def"
gds = "build/flow/results/asap7/pixel_packer/timing_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pixel_packer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pixel_packer_shift.sdc"]

# The kit's model of the register file has other pin names than its LEF.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through a two-stage synchronizer in every domain that uses it"

# In the shift mode scan enable is timed, not held at 1, so the reset ports'
# paths into their synchronizers are live there too. The resets act through
# the flops' data inputs, with no bypass, so the same scheme holds.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "asynchronous reset ports, each taken through a two-stage synchronizer in every domain that uses it, in the shift mode too"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request", "u_config_regs.core_acknowledge"]
reason = "four-phase request and acknowledge between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write", "u_ring_node.ring_address", "u_ring_node.ring_write_data", "u_config_regs.core_read_data"]
reason = "held stable while the handshake is pending and taken only after the synchronized request or acknowledge"
