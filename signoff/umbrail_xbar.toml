include = ["signoff/umbrail_xbar.limits.toml", "signoff/umbrail_xbar.design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/umbrail_xbar/1_synth.v"
odb = "build/umbrail_xbar/6_final.odb"
gds = "build/umbrail_xbar/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/umbrail_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umbrail_xbar_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
