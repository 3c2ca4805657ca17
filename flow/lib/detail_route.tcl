set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# The router's own schedule: three passes that rip up every net, then passes that rip up the
# nets around each violation, stopped after the fifteenth. Run 7 stepped violation-only passes
# straight after the first; with 34,842 violations left by the first pass, the first of them
# had done a tenth of its work after 24 minutes against 4 minutes for the first pass, so the
# schedule was returned to the router's (runs/r07_route_schedule.rst).
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/5_route.drc.rpt -output_maze $reports/5_route.maze.log \
  -drc_report_iter_step 5 -droute_end_iter 15 -verbose 1
# The routed database is kept before any report is read, so that a failing report does not
# cost the routing.
write_db $build_dir/5_route.unchecked.odb
check_antennas -report_file $reports/5_route.antenna.txt

set handle [open $reports/5_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "route: $violations DRC violations after detailed route"

save_stage 5_route
