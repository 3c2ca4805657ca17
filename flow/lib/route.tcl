set reports $build_dir/reports
file mkdir $reports
# Global route, its repair and antennas end at 5_1_grt; detailed routing
# (flow/lib/detail_route.tcl) starts from that database.

# LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Run 3 left M5 and M7 almost unused while M2 to M4 carried most of the demand, and detailed
# routing then spent most of its time in the middle rows. M2 and M3 get less room, so that
# global route lifts long nets to the upper layers. Run 6 tried 0.65, 0.5, 0.3 and 0.15: global
# route took 29% of the demand off M2, but the first detailed pass took 2 hours 21 minutes on
# 12 threads and left 31,392 violations, most of them M2 end-of-line keep-outs at the pins,
# where run 4 with these values took 2 hours 7 minutes on 8 threads and left 23,107.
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

# One bounded pass over all failing endpoints. In run 6's tree stage the two passes took
# about 45 minutes for 187 ps (-336 to -149 ps after the first), and what fails is the
# clock gate enables of the input buffers, which repair alone does not close.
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
