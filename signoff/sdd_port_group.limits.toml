kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.5, fakeram_256x64 = 1.5 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_events_per_kcycle"
min = 500

# Outline at RTL freeze: 10,252.9 um2 of cells and SRAMs at 52% utilization
# gives a core of 19,717 um2, about 20,400 um2 of die with the row margins.
[[goal]]
figure = "die_area_um2"
max = 20400
