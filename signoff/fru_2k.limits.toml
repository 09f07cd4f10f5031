kind = "block"
kit = "asap7"
cells = 102000                     # twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0     # window macro estimate, eight macros
macro_mw.fakeregfile_128x64 = 2.0  # egress queue macro estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 37]                # the functional share of the period
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_partials_per_kcycle"
min = 1200

[[goal]]
figure = "bench_latency_max_cycles"
max = 10

[[goal]]
figure = "bench_capacity_unmerged"
max = 0                            # 2,048 atoms in flight, one slot each: every partial merges

[[goal]]
figure = "die_area_um2"
max = 36101                        # wide-window site: 321.408 x 112.32 um

[[goal]]
figure = "die_width_um"
max = 321.41                       # the next width on the 0.432 um grid is 321.84

[[goal]]
figure = "die_height_um"
max = 112.33                       # the router slice's height, 112.32 um; the next height on the 2.16 um grid is 114.48
