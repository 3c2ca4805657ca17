set round 2

# MARGINS
# Round 2 repairs on round 1's extracted wires, so only the nets that it changes itself are
# estimated. On run 15's round 1 result, a round 2 with Steiner estimates read +6.25 ps in
# its view and -8.14 ps on its extracted wires (run 16, trial t2), so it keeps 15 ps of setup
# margin.
set eco_setup_margin 15
set eco_hold_margin 4
set eco_slew_margin 10

source eco/repair_guard.tcl
source eco/steiner_estimates.tcl
source eco/old_paths.tcl
source eco/stale_nets.tcl
source eco/round.tcl
