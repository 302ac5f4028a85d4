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

# the replay pulse runs down the channel and along the OR chain of the south
# strip to STATUS bit 4 in the same cycle, so the top's side takes 0.650 ns
[[timing.port]]
name = "sts_replay"
modes = ["func"]
output_ns = [0.0, 0.650]

# the second revision's netlist, layout and the patched RTL's synthesis, from
# make slice-eco
[files]
synth = "build/slice_eco/synth.v"
odb = "build/slice_eco/final.odb"
gds = "build/slice_eco/final.gds"

# The first revision's routed slice is the start. The patch takes 19 spare
# gates beside the check stage and one spare scan flop, all where they were
# placed, and adds seven cells for the bypass's replay compare beside the
# operand entry select, into the room of filler cells; no cell of the start
# moves or goes. Only the new output is a change that the kept views see.
# make eco-count lists every cell taken or added.
[frozen]
start = "build/slice/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "sts_replay",  # the second revision's output, at the place that the floorplan reserved for it
]
reason = "the second revision adds the status output sts_replay on the west edge, at the M4 place kept free for it"

[[mode]]
name = "func"
sdc = ["constraints/slice_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_eco_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database"
