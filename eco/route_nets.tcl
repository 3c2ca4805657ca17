source eco/wires.tcl
read_lefs
read_lef $repair_vt_lef
read_def $route_def
set block [ord::get_db_block]

# HELD NETS
# Every net outside the list keeps its wires as special wiring, which the router neither rips
# up nor routes. A regular wire, even FIXED, is moved by the router's repair passes, clock
# trunks included.
set handle [open $route_nets]
set routed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle

set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
    hold_net $net
    incr held
  }
}
puts "route: $held nets held as special wiring, [dict size $routed] nets to route"

# OBSTRUCTIONS
# Each is a layer and a box in database units, over a corner spacing that an earlier attempt's
# wire check found, so that the net routed again keeps clear of the held corner.
set handle [open $route_obstructions]
set obstructions [split [string trim [read $handle]] \n]
close $handle
set tech [[ord::get_db] getTech]
foreach obstruction $obstructions {
  if {$obstruction eq ""} {
    continue
  }
  lassign $obstruction layer left bottom right top
  odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}
puts "route: [llength [lsearch -all -not $obstructions {}]] obstructions"

# DETAILED ROUTE
read_guides $route_guides
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $route_drc -droute_end_iter $route_last_pass -verbose 1
write_db $route_out
