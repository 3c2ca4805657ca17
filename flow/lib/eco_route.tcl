# DETAILED ROUTE AFTER A REPAIR
# Every signal wire is removed and the router routes the whole design again from the global
# route's guides: the stale nets' guides come from the incremental global route, all others
# keep those of the route stage. Routing only the stale nets stopped with DRT-1231 (a pin
# without access point) on unchanged flops a few microns from new hold buffers, and a second
# detailed_route in the same session kept the first one's markers, so that its violation count
# doubled. The full route runs the route stage's schedule from an empty design, as the route
# stage does.
proc destroy_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc eco_detailed_route {report last_pass} {
  puts "eco: wires of [destroy_signal_wires] nets removed, the design is routed again from its guides"
  detailed_route -output_drc $report -droute_end_iter $last_pass -verbose 1
}
