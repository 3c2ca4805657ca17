# NEIGHBOUR WIRES
# A new or resized cell can take the access points of the pins beside it, and the router then
# stops with DRT-1231 on a net that the repair did not touch. The nets of every cell within
# halo microns of a changed cell in the same row lose their wires too.
proc destroy_neighbour_wires {changed halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($halo * $dbu)}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set nets [dict create]
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach cell [dict get $rows [$box yMin]] {
      lassign $cell left right neighbour
      if {$right < [$box xMin] - $reach || $left > [$box xMax] + $reach} {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# DETAILED ROUTE
# On DRT-1231 the pin that the router names loses the wires of its cell's nets and of the
# cells beside it, and the route is run again, a bounded number of times. Routing every net
# again from the guides left thousands of violations that later passes did not work on.
proc eco_detailed_route {report last_pass changed} {
  set block [ord::get_db_block]
  set count [destroy_neighbour_wires $changed 0.2]
  puts "eco: $count nets within 0.2 um of a changed cell are routed again"
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $last_pass -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
      error $message
    }
    if {[$block findInst $inst_name] eq "NULL"} {
      error "eco: DRT-1231 names $inst_name, which is not in the database"
    }
    set count [destroy_neighbour_wires [dict create $inst_name 1] 1.0]
    puts "eco: DRT-1231 at $inst_name/$pin_name, $count nets on and beside it are routed again"
  }
  error "detailed route stopped with DRT-1231 eight times"
}
