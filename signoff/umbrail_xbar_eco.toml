include = ["signoff/umbrail_xbar.limits.toml", "signoff/umbrail_xbar.design.toml"]
name = "umbrail_xbar_eco"
design = "design.json"
patience = 4

# The frozen netlist stands in for synthesis, so that equiv proves the repaired netlist equal
# to it, scan included.
[files]
synth = "build/umbrail_xbar/6_final.v"
odb = "build/umbrail_xbar_eco/6_final.odb"
gds = "build/umbrail_xbar_eco/6_final.gds"

[frozen]
start = "build/umbrail_xbar/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]           # the power mesh only
reason = "850 MHz timing repair on the routed 820 MHz layout by sizing, threshold swaps and buffers"

[[mode]]
name = "func"
sdc = ["constraints/umbrail_xbar_func.sdc"]
vars = { core_period = "1176.5" }

[[mode]]
name = "shift"
sdc = ["constraints/umbrail_xbar_shift.sdc"]

# CLOCKS
# A named entry after the locked catch-all can only tighten it, so the setup uncertainty of
# 0.0366 ns still binds and the SDC keeps 36.6 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1765              # 850 MHz
uncertainty_ns = [0.010, 0.0353]

# Scan is already in the frozen netlist, so equiv compares it in every mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The workload runs at the signed-off period.
[power]
workload = "test=workload +period_ns=1.1765"

# REPAIR BUDGET
# Start cells that the repair added, removed, resized or moved, as a share of the start's cells.
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5

[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

# REROUTED NETS
# Round 1 routes only its 128 stale nets, whose pins changed or moved, and the 2 held
# neighbours that its wire check released; round 2 swaps threshold voltages in place and
# routes none (reports eco_round1.txt and eco_round2.txt of run 17, 8200f24). Every other
# wire, the clock tree's included, stays the base's.
[[goal]]
figure = "nets_rerouted"
max = 130
