include = "signoff/moco_cmp.limits.toml"
design = "design.json"

# Every tool's time-out is tripled for a flat block of 216,000 instances.
patience = 3

# The routed views are the finishing stage's, or the ECO's with
# -D final=7_eco.
[vars]
final = "6_final"

[files]
synth = "build/flow/orfs/results/asap7/moco_cmp/base/1_2_yosys.v"
odb = "build/flow/$final.odb"
gds = "build/flow/$final.gds"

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

# PORTS THAT THE REGISTER MAP LEAVES CONSTANT OR UNREAD
[[allow]]
what = "unread_input"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[1]", "axi_wdata[2]",
  "axi_wdata[3]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[11]", "axi_wdata[12]",
  "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"
]
reason = "address bits 1:0 are ignored, and CONTROL is the only writable register, so write data bits outside its fields are never read (doc/interface.rst, Register map)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the port answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0 (doc/interface.rst, Register map)"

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
