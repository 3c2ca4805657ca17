# OLD PATHS FOR STALE NETS
# A stale net keeps the path of its signed-off wire. The incremental global route gives a
# changed net a route of its own, and on run 15's round 1 it took net7216 (place7216/Y, 30 fF,
# 108 um) along 94 um of M2 where the signed-off wire ran 81 um on M4. The router followed it
# (37 um of M2 after the round), and the stage from place7216 to place7214 grew from 78.6 ps
# in the repair's view to 108.9 ps on the extracted wires, 30 of the round's 36 ps of loss.
# Each stale signal net that had a wire at the round's start is therefore routed within
# guides drawn round that wire (wire_guides, grown by released_margin), joined to its pins by
# the pieces of its new global route that lie within pin_reach (um) of the box that holds each
# pin's old and new place. Nets with a pin on an added cell, whose wire may have to reach far
# from the old path, and clock nets keep their global route.
set pin_reach 1.0

# A net that the wire check names again after old_path_sessions sessions along its old wire
# keeps its global route from then on. On round 1 at 7eab448 (run 16) net7183 kept one
# end-of-line spacing on M3 within its 0.3 um guides through the last seven sessions, and
# guides 1 um wide (85791d3) stalled the router. The count of each net's sessions is kept
# across the round's sessions.
set old_path_sessions 2
set ::old_path_count [dict create]

# A violation that names such a net alone is the net's own, and no held wire can be kept out
# of it. On round 1 at 59a7da2 (run 17) net7183 kept one end-of-line spacing on M3 at
# (161.604, 82.049) um through seven sessions on its global route too. Each session of such a
# net therefore gets a routing obstruction on the violation's layer over its box, grown by
# own_violation_margin (um) on each side, and keeps it in the round's later sessions.
set own_violation_margin 0.05
set ::own_obstructions {}

# The round's start database, read once into a database of its own.
proc start_block {} {
  global eco_start
  if {![info exists ::start_block]} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $eco_start.odb
    set ::start_block [[$db getChip] getBlock]
  }
  return $::start_block
}

rename route_session stock_route_session

proc route_session {names prefix report attempt start_guides obstructions {tight {}}} {
  global released_margin pin_reach old_path_sessions own_violation_margin
  set start_block [start_block]
  set block [ord::get_db_block]
  set old {}
  set own {}
  foreach name $names {
    if {[dict exists $tight $name]} {
      continue
    }
    set before [$start_block findNet $name]
    set net [$block findNet $name]
    if {$before eq "NULL" || [$before getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set added 0
    foreach iterm [$net getITerms] {
      if {[$start_block findInst [[$iterm getInst] getName]] eq "NULL"} {
        set added 1
      }
    }
    if {$added} {
      continue
    }
    set count [expr {[dict exists $::old_path_count $name] ? [dict get $::old_path_count $name] : 0}]
    if {$count >= $old_path_sessions} {
      lappend own $name
      continue
    }
    dict set ::old_path_count $name [incr count]
    lappend old $name
  }
  if {[llength $own]} {
    puts "eco: [join $own {, }] routed again after $old_path_sessions sessions along the old wire, on the global route"
    set check $::reports/$::stage.wire_check.rpt
    set units [$block getDbUnitsPerMicron]
    foreach violation [check_violations $check] {
      lassign $violation type sources layer box
      if {[llength $sources] != 1 || [lindex $sources 0] ni $own} {
        continue
      }
      lassign $box left bottom right top
      set obstruction [list $layer {*}[lmap value [list [expr {$left - $own_violation_margin}] [expr {$bottom - $own_violation_margin}] \
        [expr {$right + $own_violation_margin}] [expr {$top + $own_violation_margin}]] { expr {round($value * $units)} }]]
      if {$obstruction ni $::own_obstructions} {
        lappend ::own_obstructions $obstruction
        puts "eco: obstruction on $layer over the own violation of [lindex $sources 0] at ($left, $bottom) um"
      }
    }
  }
  set obstructions [concat $obstructions $::own_obstructions]
  if {![llength $old]} {
    return [stock_route_session $names $prefix $report $attempt $start_guides $obstructions $tight]
  }

  # The new global route of those nets, as the routing session would read it.
  write_guides $prefix.new_guides
  set new [dict create]
  set wanted [dict create {*}[concat {*}[lmap name $old { list $name 1 }]]]
  set handle [open $prefix.new_guides]
  set name ""
  while {[gets $handle line] >= 0} {
    if {$line eq "(" || $line eq ")" || $line eq ""} {
      continue
    }
    if {[llength $line] == 1} {
      set name $line
    } elseif {[dict exists $wanted $name]} {
      dict lappend new $name $line
    }
  }
  close $handle
  file delete $prefix.new_guides

  set reach [expr {round($pin_reach * [$block getDbUnitsPerMicron])}]
  set paths [wire_guides $start_block $old $released_margin]
  set joined 0
  foreach name $old {
    set windows {}
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set inst [$start_block findInst [[$iterm getInst] getName]]
      if {$inst ne "NULL"} {
        set before [$inst findITerm [[$iterm getMTerm] getName]]
        if {$before ne "NULL"} {
          set box [$before getBBox]
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
      }
      lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    foreach bterm [[$block findNet $name] getBTerms] {
      set box [$bterm getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
        [expr {[$box yMax] + $reach}]]
    }
    set guides [dict get $paths $name]
    foreach guide [expr {[dict exists $new $name] ? [dict get $new $name] : {}}] {
      lassign $guide gx0 gy0 gx1 gy1 layer
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        set cx0 [expr {max($gx0, $wx0)}]
        set cy0 [expr {max($gy0, $wy0)}]
        set cx1 [expr {min($gx1, $wx1)}]
        set cy1 [expr {min($gy1, $wy1)}]
        if {$cx0 <= $cx1 && $cy0 <= $cy1} {
          lappend guides "$cx0 $cy0 $cx1 $cy1 $layer"
          incr joined
        }
      }
    }
    dict set tight $name [lsort -unique $guides]
  }
  puts "eco: [llength $old] of [llength $names] nets routed along their old wires, $joined pieces of new route near their pins"
  return [stock_route_session $names $prefix $report $attempt $start_guides $obstructions $tight]
}
