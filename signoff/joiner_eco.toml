include = ["signoff/joiner.limits.toml", "signoff/joiner_bumps.toml"]
design = "design_eco.json"
related_clocks = [["clk", "aclk"]]
patience = 4

# budgets of the ports that the specification leaves to the project
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "aresetn"
input_ns = [0.0, 1.000]

# scan data is used only in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "plane_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

# the AXI4-Lite responses are always OKAY: every address answers, and an
# unmapped one reads zero
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every access answers OKAY; the register map has no error response"

# registers are word-aligned and no field lies above bit 15
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "no register field lies above bit 15, so the upper half-word and its strobes are not stored"

# layout of the second revision: [files] (synth, odb, gds) and the patched
# slice's views under [[macro]] joiner_slice go here once both levels have a
# database

# The first revision's routed top is the start. The patch takes the spare cells
# beside the status registers for STATUS bit 4 and the identifier, and wires
# each slice's new sts_replay pin to them. Cells that the patch removes or
# resizes in that database are added under except when they are known.
[frozen]
start = "build/joiner/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "spare_*",  # the OR of the eight replay pulses, STATUS bit 4 with its clear, and the identifier's revision bits
]
reason = "the second revision's replay status bit is built from the spare cells placed for it beside the status registers"

[[mode]]
name = "func"
sdc = ["constraints/joiner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/joiner_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/macros/fakeregfile_128x64.v"]

[[macro]]
name = "joiner_slice"
lef = "build/slice/views/joiner_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/joiner_slice_slow.lib", fast = "build/slice/views/joiner_slice_fast.lib", typical = "build/slice/views/joiner_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database"
