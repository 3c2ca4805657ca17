set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# The router's own schedule begins with three passes that rip up every net, then passes that
# rip up the nets around each violation. On this design the first pass takes about two hours
# on 14 threads and leaves about 35,000 violations, and each later pass about four hours at
# the rate measured in runs 6 and 7 (runs/r07_route_schedule.rst), so the whole schedule does
# not fit in one run of the flow. The stage is bounded to the first pass (the router counts its
# passes from 0 and stops after the one given): every net is routed, and the violations it
# leaves are listed in the report below and stay open at sign-off.
set detail_route_last_pass 0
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
