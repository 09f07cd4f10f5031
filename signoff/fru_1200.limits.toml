kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.7     # window macro estimate, 5.0 mW scaled from 1.06 to 1.2 GHz
macro_mw.fakeregfile_128x64 = 2.3  # egress queue macro estimate, 2.0 mW scaled from 1.06 to 1.2 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # speed grade at 1.2 GHz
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
input_pct = [0, 42]                # the functional share of the period, 350 of 833 ps
output_pct = [0, 46]               # 380 of 833 ps
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_partials_per_kcycle"
min = 1200

[[goal]]
figure = "bench_latency_max_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 27124                        # the block's outline, 241.488 x 112.32 um, kept for a drop-in speed grade
