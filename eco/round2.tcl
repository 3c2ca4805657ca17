set round 2

# MARGINS
# Round 2 swaps threshold voltages in place on round 1's extracted wires and routes nothing
# (eco/threshold_round.tcl), so its timing is read back from those wires exactly. Its setup
# margin covers the difference between this flow's timing and sign-off's own extraction and
# timing. Hold is not repaired; the round stops if it fails at FF.
set eco_setup_margin 8

source eco/threshold_round.tcl
