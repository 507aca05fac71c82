kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { core_pll = 3.0 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 9.412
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

[[timing.port]]
name = ["fev_valid*", "fev_data*", "crd_valid*", "crd_data*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["fev_ready*", "alarm*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fev_*", "crd_*", "alarm*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_max_event_to_rank_cycles"
max = 14

[[goal]]
figure = "bench_events_per_kcycle"
min = 500

# Outline at RTL freeze: four partition columns of the 52% outline, 3 um
# channels and the spine, about 215,000 um2.
[[goal]]
figure = "die_area_um2"
max = 215000
