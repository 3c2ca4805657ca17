set round 1

# MARGINS
# The repair times the nets that it changes on estimates, and the router, with every other
# wire held, may take a rerouted net onto lower layers. On round 1 alone (run 13, rounds
# 13d and 13e) the worst setup slack at SS fell from 10.05 ps in the repair's view to -3.21
# and -4.69 ps on the extracted wires, each time through one or two rerouted nets of about
# 2 kohm where the signed-off wire had 1; with a 16 ps margin (round 13c) it fell to -12.82
# ps. Hold at FF moved by 1.2 ps at most. A larger margin therefore does not close setup, and
# round 2 repairs what is left on round 1's extracted wires. Hold keeps 6 ps and slew and
# capacitance 10% of their limits.
set eco_setup_margin 10
set eco_hold_margin 6
set eco_slew_margin 10

source eco/repair_guard.tcl
source eco/steiner_estimates.tcl
source eco/old_paths.tcl
source eco/stale_nets.tcl
source eco/round.tcl
