kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "core_clk"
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
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_128x64 = 0.7, fakeram7_256x32 = 0.5 }

[[goal]]
figure = "bench_luma_per_kcycle"
min = 737.3

[[goal]]
figure = "die_area_um2"
max = 54907.2
