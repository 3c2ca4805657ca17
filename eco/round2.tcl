set round 2

# MARGINS
# Round 2 repairs on round 1's extracted wires, so only the nets that it changes itself are
# estimated. It changes a few cells on the worst paths, and keeps the loss of one rerouted
# net on the path (4.7 ps in round 13e) as its setup margin.
set eco_setup_margin 6
set eco_hold_margin 4
set eco_slew_margin 10

source eco/repair_guard.tcl
source eco/steiner_estimates.tcl
source eco/old_paths.tcl
source eco/round.tcl
