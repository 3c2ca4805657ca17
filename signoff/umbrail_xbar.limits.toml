# Umbrail-XBAR, base revision: the specification's limits.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

# CLOCKS
# Named entries bind first. The catch-all carries the functional core clock,
# so that the 850 MHz revision can tighten it with a named entry of its own.
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["*"]
period_ns = 1.2195              # 820 MHz
uncertainty_ns = [0.010, 0.0366]

# PORT BUDGETS
# Shares of the period of the clock that times each port.
[[timing.port]]
name = ["cpu*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["io_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["up_*", "pt_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_read_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_min_output_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 8

# OUTLINE
# Fixed at RTL freeze: a 3:2 core at 46% starting utilization of the frozen
# netlist's cells and macros at the floorplan (19,130 um2 in the first whole
# run), with a 2.16 um margin from die to core on every side.
[[goal]]
figure = "die_area_um2"
max = 43500
