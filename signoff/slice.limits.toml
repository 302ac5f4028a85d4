kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 0.5

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[[goal]]
figure = "die_area_um2"
max = 14300
