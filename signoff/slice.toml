include = "signoff/slice.limits.toml"
design = "designs/slice.json"
patience = 2

# the slice's own port budgets: the top's side and the slice's side of each
# crossing add up to the period less uncertainty and setup
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.650]

[files]
synth = "build/slice/synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database"
