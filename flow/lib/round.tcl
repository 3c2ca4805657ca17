# CLOSING ROUND
# The whole-design reroute of the ECO stage moves some wires after its repair, so a few paths
# can end a few picoseconds short of the margins it repaired to. This round repairs them on
# the extracted wires at the base period and routes only the nets that it changes, with every
# other wire held, the clock tree's included.
set ::core_period 1219.5
set round 1
set round_stage 5_3_round
set eco_detail_route 1
set eco_route_scope nets

# MARGINS
set eco_setup_margin 10
set eco_hold_margin 6
set eco_slew_margin 10

source eco/round.tcl
