set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# The router runs its own schedule and stops once no violation is left. The bound only keeps a
# route that does not converge from running on; what it leaves is listed in the report below.
set detail_route_last_pass 24
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/5_route.drc.rpt -droute_end_iter $detail_route_last_pass -verbose 1
# The routed database is kept before any report is read, so that a failing report does not
# cost the routing.
write_db $build_dir/5_route.unchecked.odb
check_antennas -report_file $reports/5_route.antenna.txt

set handle [open $reports/5_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations DRC violations after detailed route"

save_stage 5_route
