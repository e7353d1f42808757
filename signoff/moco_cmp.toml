include = "signoff/moco_cmp.limits.toml"
design = "design.json"

# Every tool's time-out is tripled for a flat block of 216,000 instances.
patience = 3

[files]
synth = "build/flow/orfs/results/asap7/moco_cmp/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION
# ctl_phase is a registered core_clk output that an AXI master samples, and
# shift mode times the functional ports against its own 10 ns clocks.
[[timing.port]]
name = ["ctl_phase"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["in_*", "out_*", "axi_*", "bus_*", "ctl_phase"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports: the tester's budget in shift, and half of each period in
# functional mode, where the chains carry nothing.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in[6]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into the core domain by two flip-flops; the control reset follows the core synchronizer on control edges, a timed path between related clocks"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the tester holds core_rst_n high while it shifts, and the synchronizers are left out of the chains"

[power]
mode = "func"
