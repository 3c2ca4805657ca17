# DETAILED ROUTE
# An ECO route can stop with DRT-1231 (a pin without access point) on a net that the repair
# did not touch. That net loses its wires too and the route is run again, a bounded number
# of times.
proc eco_detailed_route {report last_pass} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $last_pass -verbose 1} message]} {
      return
    }
    if {![string match *DRT-1231* $message]
        || ![regexp {No access point for (\S+)/([^/\s]+)} $message -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      error $message
    }
    puts "eco: DRT-1231 at $inst_name/$pin_name, net [[$iterm getNet] getName] is routed again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  error "detailed route stopped with DRT-1231 three times"
}
