set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
# The router's own schedule rips up every net in its first three passes. Run 6's first pass
# took 2 hours 21 minutes on 12 threads, and its second 18.5 minutes for the first tenth of its
# work. The stage runs the first pass as the router's own and then only search and repair
# passes, which rip up the nets around each violation; their offsets step the worker grid
# across the violations, and their costs rise from round to round as in the router's own
# later passes (runs/r07_route_schedule.rst).
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/5_route.drc.rpt -output_maze $reports/5_route.maze.log \
  -verbose 1 -single_step_dr
set shape_cost 8
set marker_cost 32
# size offset maze_iterations drc_cost marker_cost fixed_shape_cost marker_decay ripup follow_guide
drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 1 1
puts "route: pass 0, [drt::detailed_route_num_drvs] violations"
set rounds [list \
  [list $shape_cost $marker_cost [expr {2 * $shape_cost}]] \
  [list [expr {2 * $shape_cost}] $marker_cost [expr {4 * $shape_cost}]] \
  [list [expr {2 * $shape_cost}] [expr {2 * $marker_cost}] [expr {8 * $shape_cost}]]]
set pass 0
foreach costs $rounds {
  lassign $costs drc_cost round_marker_cost fixed_cost
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    if {[drt::detailed_route_num_drvs] == 0} {
      break
    }
    incr pass
    drt::step_dr 7 $offset 8 $drc_cost $round_marker_cost $fixed_cost 0.95 0 0
    puts "route: pass $pass, offset $offset, costs $costs, [drt::detailed_route_num_drvs] violations"
  }
}
drt::step_end
# The routed database is kept before any report is read, so that a failing report does not
# cost the routing.
write_db $build_dir/5_route.unchecked.odb
check_antennas -report_file $reports/5_route.antenna.txt

set violations [drt::detailed_route_num_drvs]
puts "route: $violations DRC violations after detailed route"
if {$violations > 0} {
  set handle [open $reports/5_route.drc.rpt]
  set listed [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "route: $listed violations listed in $reports/5_route.drc.rpt"
}

save_stage 5_route
