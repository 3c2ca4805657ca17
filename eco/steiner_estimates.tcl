# ESTIMATES OF CHANGED NETS
# The incremental global route makes the resizer estimate each net that it changes from that
# net's global route, and a net that the repair creates has none until the route ends: its
# wire counts as zero while the repair runs. On run 15's round 2 a load-splitting buffer
# (split20349) drove five clock-gate enables with 2.06 fF in the repair's view and 12.08 fF
# once routed, and the path through it fell from +10.44 ps to -27.66 ps. Once the incremental
# global route has started, the resizer therefore estimates the nets that it changes from
# Steiner trees with the layers' mean resistance and capacitance (set_rc), which gave 0.95 of
# the extracted wire capacitance over the base's nets; every other net keeps its extracted
# parasitics. The incremental global route still routes every changed net for the router.
rename global_route stock_global_route

proc global_route {args} {
  stock_global_route {*}$args
  if {"-start_incremental" in $args} {
    est::set_parasitics_src placement
    puts "eco: changed nets are estimated from Steiner trees"
  }
}
