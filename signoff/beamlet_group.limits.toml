kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_update_cycles"
max = 128

[[goal]]
figure = "bench_line_cycles"
max = 4224

[[goal]]
figure = "die_area_um2"
max = 25750
