set reports $build_dir/reports
file mkdir $reports
# Global route, its repair and antennas end at 5_1_grt; detailed routing
# (flow/lib/detail_route.tcl) starts from that database.

# LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# M2 and M3 get less room, so that global route lifts long nets to the upper layers. Higher
# adjustments moved more demand off M2 but left the detailed router more end-of-line
# violations at the pins.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
set_dont_use $dont_use_cells
repair_design

# One bounded pass over all failing endpoints.
allow_repair_vt
repair_timing -setup -repair_tns 100 -max_iterations 100 -verbose
bar_repair_vt
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use_cells

# Repaired cells are legalised and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so this repair finds nothing to do
# unless the technology LEF changes.
repair_antennas -iterations 5
save_stage 5_1_grt
