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

# The first revision's routed slice is the start. The patch takes spare cells
# beside the check stage and one spare scan flop, adds seven cells for the
# bypass's replay compare beside the operand entry select, and the new output
# sts_replay takes the free place on the west edge. No cell of the start is
# moved or removed but filler cells around the new ones.
[frozen]
start = "build/slice/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "spare_48",    # stored mask after correction, planes 0 and 1 by plane bit 0
  "spare_49",    # stored mask after correction, planes 2 and 3 by plane bit 0
  "spare_38",    # stored mask, upper pair taken when plane bit 1 is set
  "spare_52",    # the beat's plane is clear in the stored mask
  "spare_34",    # slot neither open nor closed
  "spare_39",    # slot not open or closed, or plane clear
  "spare_0",     # tag differs from the stored tag, or eviction
  "spare_12",    # replay in the check stage
  "spare_1",     # not a fold whose plane is clear
  "spare_35",    # neither open nor a fold with its plane clear, for enters
  "spare_13",    # late without a replay
  "bypass_plane_low_inverter",   # new: bypass plane bit 0 inverted
  "bypass_plane_high_inverter",  # new: bypass plane bit 1 inverted
  "bypass_seen_low_gate",        # new: stage 4 mask, planes 0 and 1 by bypass plane bit 0
  "bypass_seen_high_gate",       # new: stage 4 mask, planes 2 and 3 by bypass plane bit 0
  "bypass_replay_gate",          # new: replay at the bypass
  "bypass_fold_gate",            # new: bypass entry select without a replay
  "bypass_replay_taken_gate",    # new: replay taken by the bypass
  "spare_16",    # stage 1 loads a replay taken by the bypass
  "spare_41",    # stage 1 error bit: check error or bypass replay
  "spare_7",     # stage 4 error without a leaving row, inverted
  "spare_33",    # write enable of the macros and the slot table
  "spare_5",     # replay consumed in the check stage, inverted
  "spare_40",    # bypass replay out of reset, inverted
  "spare_6",     # next value of sts_replay
  "spare_56",    # sts_replay register, on its clk leaf and in its scan chain as placed
  "spare_26",    # sts_replay output driver
  "sts_replay",  # the second revision's output, at its reserved place
]
reason = "the second revision's replay drop is built from the spare cells placed for it beside the check stage and, on the bypass's timing path, from new cells beside the operand entry select; its status output takes the pin place reserved for it"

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
