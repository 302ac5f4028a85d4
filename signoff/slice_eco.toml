include = "signoff/slice.limits.toml"
design = "designs/slice_eco.json"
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

# layout of the second revision: [files] (synth, odb, gds) goes here once the
# patched slice has a database

# The first revision's routed slice is the start. The patch takes the spare
# cells beside the check stage, and the new output sts_replay takes the free
# place on the west edge. Cells that the patch removes or resizes in that
# database are added under except when they are known.
[frozen]
start = "build/slice/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "spare_*",     # gates and one scan flop of the mask compare, fold enable, write enable and sts_replay
  "sts_replay",  # the second revision's output, at its reserved place
]
reason = "the second revision's replay drop is built from the spare cells placed for it, and its status output takes the pin place reserved for it"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database"
