source flow/umbrail_xbar/setup.tcl
source flow/lib/common.tcl

# GLOBAL ROUTE
# The same layers and adjustments as the route stage. Only the guides change; every wire,
# cell and special net stays as read.
read_db $::env(GUIDES_START).odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_iterations 100
write_db $::env(GUIDES_END).odb.part
file rename -force $::env(GUIDES_END).odb.part $::env(GUIDES_END).odb
