source flow/lib/eco_route.tcl
source eco/wires.tcl
# 850 MHZ CLOCK
# The functional SDC takes the core period from this variable. Its setup uncertainty stays at
# 36.6 ps, because the locked limits' catch-all clock entry still binds it.
set ::core_period 1176.5

# DESIGN AND PARASITICS
# The SPEF is read for each corner ahead of the SDC, so that the port budgets take their
# reference register from the extracted clock tree.
proc eco_load {database parasitics} {
  global corners dont_use_cells flow_sdc
  foreach path [list $database $parasitics] {
    if {![file exists $path]} {
      error "$path is missing"
    }
  }
  read_liberties
  read_db $database
  set_dont_use $dont_use_cells
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $parasitics
  }
  read_sdc $flow_sdc
  set_rc
}

# TIMING SUMMARY
# {name worst total failing} for setup at the slow corner and hold at the fast one, in ps.
proc failing_endpoints {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins {}
  foreach end $ends {
    dict set pins [get_full_name [[$end path] pin]] 1
  }
  return [dict size $pins]
}

proc timing_summary {} {
  set summary {}
  foreach {side corner name} {max slow setup min fast hold} {
    set worst [expr {min([sta::worst_slack -$side -corner $corner], 0.0)}]
    set total [sta::total_negative_slack -$side -corner $corner]
    lappend summary [list $name $worst $total [failing_endpoints $side $corner]]
  }
  return $summary
}

proc summary_lines {label summary} {
  global corners
  set lines {}
  foreach row $summary {
    lassign $row name worst total failing
    set corner [dict get $corners [expr {$name eq "setup" ? "slow" : "fast"}]]
    lappend lines [format "%s %s at %s: WNS %.2f ps, TNS %.1f ps, %d failing endpoints" \
      $label $name $corner $worst $total $failing]
  }
  return $lines
}

# CELL STATE
# Cells with a signal pin, each with its master and location. Taps, fillers and decaps
# are left out, because the repair neither counts nor moves them.
proc logic_cell {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[logic_cell $inst]} {
      dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Each touched cell is counted once: a resized cell that also moved counts as resized.
proc touched_cells {before after} {
  set touched [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend touched added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      dict lappend touched resized $name
    } elseif {[dict get $before $name] ne $state} {
      dict lappend touched moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend touched removed $name
    }
  }
  return $touched
}

proc slvt_share {state} {
  set slvt 0
  dict for {name cell} $state {
    if {[string match *_ASAP7_75t_SL [lindex $cell 0]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / [dict size $state]}]
}

# PINS OF A RESIZED CELL
# Two cell states, {master x y orientation}, whose masters have the same outline, pins and
# routing obstructions at the same place. Implant layers are left out, because they are all
# that tells the threshold voltages apart.
proc routing_geometry {master} {
  set parts [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend parts [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend parts [list obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $parts
}

proc same_pins {before after} {
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    return 0
  }
  set db [ord::get_db]
  return [expr {[routing_geometry [$db findMaster [lindex $before 0]]] eq [routing_geometry [$db findMaster [lindex $after 0]]]}]
}

# STALE WIRES
# A net loses its wires when a pin was added or removed, or when a cell on it was added,
# resized or moved.
proc destroy_stale_wires {pins_before changed} {
  set block [ord::get_db_block]
  set stale {}
  dict for {name pins} [net_pins] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      lappend stale $name
    }
  }
  return $stale
}

# Violations of a router report that name a routing obstruction of the session.
proc obstruction_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*srcs:.*obstruction:} [read $handle]]
  close $handle
  return $count
}

proc route_violations {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# FILL
# As in the finish stage: every fill cell in each threshold voltage, without the padding.
proc eco_fill {} {
  global vt_list repair_vt fill_cells
  set fillers {}
  foreach vt [concat $vt_list $repair_vt] {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    foreach cell $fill_cells {
      lappend fillers [regsub {_[A-Z]+$} $cell _$tag]
    }
  }
  set_placement_padding -global -left 0 -right 0
  filler_placement $fillers
}

# WORST SLACK
# Setup and hold at both corners, unclipped, in ps, and the worst slew slack.
proc slack_lines {label} {
  global corners
  set lines {}
  foreach corner [dict keys $corners] {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    lappend lines [format "%s at %s: setup %.2f ps, hold %.2f ps" $label [dict get $corners $corner] $setup $hold]
  }
  lappend lines [format "%s: slew slack %.1f%% of the limit" $label [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  return $lines
}

# ROUTE OF THE STALE NETS
# The design goes to the routing session as DEF, with the guides of the listed nets only, and
# each routed wire is copied back and read again to confirm the copy. The copied wires are then
# checked with every net as regular wiring (check_routed_wires), since the routing session
# judges no corner spacing to held wires, and that check decides. Each routed net that a
# violation names is routed again in a new session, while every other wire stays held:
# - against a held wire, with routing obstructions over that wire's shapes near the violation,
#   grown so that the router's own spacing to them keeps the corner spacing (keep_out).
#   Obstructions of earlier attempts stay.
# - against another routed net, with that net in the same session, where the router judges
#   the two against each other.
# - where an earlier session left the net a violation within pinned_reach (um) of this one,
#   its pins leave the router no other way: the held signal nets of the violation are released
#   and routed with it, without the obstructions over their old wires and within guides drawn
#   round them (wire_guides). Clock nets are never released.
# A violation names at least one net routed in the latest session, since every other one was
# routed again, so from the second session on only the box of that session's wires is checked.
# At most route_attempts sessions run.
set route_attempts 10
set pinned_reach 0.5
set released_margin 0.3

proc route_nets {names stage report check_report start} {
  global build_dir route_attempts pinned_reach released_margin
  set block [ord::get_db_block]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  set start_block [[$start_db getChip] getBlock]
  set obstructions [dict create]
  set history [dict create]
  set to_route $names
  set released {}
  for {set attempt 1} {1} {incr attempt} {
    set prefix $build_dir/${stage}_route
    set tight [wire_guides $start_block [lmap name $to_route { expr {$name in $released ? $name : [continue]} }] $released_margin]
    route_session $to_route $prefix $report $attempt [start_guides $start_block $to_route] [concat {*}[dict values $obstructions]] $tight
    copy_routed_wires $prefix.odb $to_route
    set box [expr {$attempt == 1 ? {} : [wire_box $to_route 1.0]}]
    check_routed_wires $names $prefix $check_report $box
    set violations [check_violations $check_report]
    if {![llength $violations] || $attempt == $route_attempts} {
      break
    }
    set again {}
    set neighbours {}
    foreach violation $violations {
      lassign $violation type sources layer box
      lassign $box left bottom right top
      set x [expr {($left + $right) / 2.0}]
      set y [expr {($bottom + $top) / 2.0}]
      set routed {}
      set held {}
      foreach name $sources {
        if {$name in $names} {
          lappend routed $name
        } else {
          lappend held $name
        }
      }
      lappend again {*}$routed
      set pinned 0
      foreach name $routed {
        foreach place [expr {[dict exists $history $name] ? [dict get $history $name] : {}}] {
          lassign $place px py earlier
          if {$earlier < $attempt && hypot($px - $x, $py - $y) <= $pinned_reach} {
            set pinned 1
          }
        }
        dict lappend history $name [list $x $y $attempt]
      }
      set releasable {}
      foreach name $held {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          lappend releasable $name
        }
      }
      if {$pinned && [llength $releasable]} {
        lappend neighbours {*}$releasable
      } else {
        foreach name $held {
          dict lappend obstructions $name {*}[keep_out [list $name] $layer $box]
        }
      }
    }
    set again [lsort -unique $again]
    set neighbours [lsort -unique $neighbours]
    puts "eco: attempt $attempt left [llength $violations] violations in the wire check, routing again [join $again {, }];\
      released [join $neighbours {, }]"
    file copy -force $report $report.$attempt
    file copy -force $check_report $check_report.$attempt
    set to_route [concat $again $neighbours]
    foreach name $to_route {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    lappend names {*}$neighbours
    lappend released {*}$neighbours
    foreach name $neighbours {
      dict unset obstructions $name
    }
  }
  odb::dbDatabase_destroy $start_db
  return $released
}

# The box of the wires of some nets, grown by a margin in um, as the checker takes it.
proc wire_box {names margin} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach name $names {
    foreach token [wire_tokens [[$block findNet $name] getWire]] {
      if {[lindex $token 0] in {point point_ext}} {
        lappend xs [lindex $token 1]
        lappend ys [lindex $token 2]
      }
    }
  }
  if {![llength $xs]} {
    error "no wire to check of [join $names {, }]"
  }
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
}

# KEEP-OUT
# The router keeps its new wires at least the layer's minimum spacing, measured as a distance,
# from an obstruction, while corner spacing (LEF58_CORNERSPACING in the kit's technology LEF,
# in um) holds whenever both offsets fall short of it. An obstruction grown by the corner spacing
# less the minimum spacing over the square root of two therefore keeps both. Each shape of the
# held net on the violation's layer that comes within the corner spacing of the violation is
# covered, or the violation's own box where the net has no such shape.
set corner_spacing {M1 0.018 M2 0.02 M3 0.02 M4 0.048 M5 0.048 M6 0.048 M7 0.075}

proc keep_out {held layer_name box} {
  global corner_spacing
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set corner [expr {[dict exists $corner_spacing $layer_name] ? [dict get $corner_spacing $layer_name] : 0.02}]
  set spacing [expr {[$layer getType] eq "ROUTING" ? [$layer getSpacing] / double($units) : 0.0}]
  set grow [expr {int(ceil(($corner - $spacing / sqrt(2.0)) * $units))}]
  set reach [expr {int(ceil($corner * $units))}]
  lassign [lmap value $box { expr {round($value * $units)} }] left bottom right top
  set window [list [expr {$left - $reach}] [expr {$bottom - $reach}] [expr {$right + $reach}] [expr {$top + $reach}]]
  set boxes {}
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend boxes {*}[net_shapes $net $layer $window]
    }
  }
  if {![llength $boxes]} {
    set boxes [list [list $left $bottom $right $top]]
  }
  return [lmap shape $boxes {
    lassign $shape x0 y0 x1 y1
    list $layer_name [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
  }]
}

# Wire and special wire shapes of a net on one layer that meet a window, in database units.
proc net_shapes {net layer window} {
  lassign $window wx0 wy0 wx1 wy1
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $layer} {
              lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          set rect [$shape getBox]
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
  }
  foreach special [$net getSWires] {
    foreach sbox [$special getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return [lmap shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
    set shape
  }]
}

# The violations of a check report as {type sources layer {left bottom right top}}, the box in um.
proc check_violations {report} {
  set handle [open $report]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set violations {}
  foreach {line sources box} $lines {
    if {![regexp {^violation type: (.*)$} $line -> type]
        || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box -> left bottom right top layer]} {
      error "$report: unparsed violation: $line $box"
    }
    set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    lappend violations [list $type $names $layer [list $left $bottom $right $top]]
  }
  return $violations
}

# WIRE CHECK
# In the routing session the router judges no corner spacing between its new wires and the
# held special wiring: run 13's round 1 route database, checked so, reads no violation where
# the same wires as regular wiring read three (runs/r14_wire_check.rst). The database with the
# copied wires is therefore checked by the router's own checker in a session of its own, with
# every net regular, and each violation that names a routed net is kept. The checker also
# reports shapes of the base that sign-off's routing check passes, which name no routed net.
proc check_routed_wires {names prefix report box} {
  global build_dir
  write_db $prefix.check.odb
  set handle [open $prefix.check.tcl w]
  # The checker reads no guides, so they are removed first; its session still took 20 to 23 GB
  # on the whole die in run 14, and about 2 GB on a small box.
  puts $handle [join [list "read_db $prefix.check.odb" \
    "foreach net \[\[ord::get_db_block\] getNets\] { foreach guide \[\$net getGuides\] { odb::dbGuide_destroy \$guide } }" \
    "drt::check_drc [expr {[llength $box] ? "-box {$box} " : ""}]-output_file $prefix.check.all"] \n]
  close $handle
  file delete $prefix.check.all
  exec openroad -exit -no_init -threads [ord::thread_count] -log $build_dir/logs/[file tail $prefix]_check.log \
    $prefix.check.tcl > /dev/null 2>@1
  if {![file exists $prefix.check.all]} {
    error "the wire check wrote no report"
  }
  file delete $prefix.check.odb

  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }
  set handle [open $prefix.check.all]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set all 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
      continue
    }
    set sources [lindex $lines [expr {$index + 1}]]
    set box [lindex $lines [expr {$index + 2}]]
    if {![regexp {^violation type: } $line] || ![regexp {^\s*srcs:} $sources] || ![regexp {^\s*bbox = } $box]} {
      error "wire check: unparsed line [expr {$index + 1}] of $prefix.check.all: $line"
    }
    incr all
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[dict exists $routed [string range $source 4 end]]} {
        lappend kept $line $sources $box
        break
      }
    }
    incr index 2
  }
  set handle [open $report w]
  puts -nonewline $handle [join [lmap line $kept { string cat $line \n }] ""]
  close $handle
  puts "eco: wire check, [expr {[llength $kept] / 3}] of $all violations name a routed net"
}

# The incremental global route gave long nets guides on M2 alone (an 80 um run, routed with
# 83 vias and twice the resistance of its signed-off wire on M4 to M6). Each net that the
# start holds therefore also keeps its guides from the route stage.
proc start_guides {start_block names} {
  set guides [dict create]
  foreach name $names {
    set net [$start_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict lappend guides $name "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
  }
  return $guides
}

proc violation_nets {report} {
  set handle [open $report]
  set names {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $handle
  return $names
}

# A released net is routed within guides drawn round its signed-off wire, grown by a margin in
# um on the layers that the wire uses, so that away from the violation its new wire keeps to the
# old path and meets the same neighbours.
proc wire_guides {start_block names margin} {
  set grow [expr {round($margin * [$start_block getDbUnitsPerMicron])}]
  set guides [dict create]
  foreach name $names {
    set wire [[$start_block findNet $name] getWire]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          set boxes [list [list $x $y $x $y [[$via getBottomLayer] getName]] [list $x $y $x $y [[$via getTopLayer] getName]]]
        } else {
          set box [$shape getBox]
          set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$shape getTechLayer] getName]]]
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1 layer
          dict lappend guides $name "[expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}] $layer"
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
  }
  return $guides
}

proc route_session {names prefix report attempt start_guides obstructions {tight {}}} {
  global build_dir design
  write_def $prefix.def
  write_guides $prefix.all_guides

  set listed [dict create]
  foreach name $names {
    if {![dict exists $tight $name]} {
      dict set listed $name 1
    }
  }
  set input [open $prefix.all_guides]
  set output [open $prefix.guides w]
  set keep 0
  set depth 0
  set name ""
  while {[gets $input line] >= 0} {
    if {$depth == 0 && $line ne "(" && $line ne ""} {
      set name $line
      set keep [dict exists $listed $name]
    } elseif {$line eq "("} {
      incr depth
    } elseif {$line eq ")"} {
      incr depth -1
      if {$keep && [dict exists $start_guides $name]} {
        puts $output [join [dict get $start_guides $name] \n]
      }
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  dict for {name guides} $tight {
    puts $output [join [list $name ( {*}$guides )] \n]
  }
  close $output
  file delete $prefix.all_guides

  set handle [open $prefix.nets w]
  puts $handle [join $names \n]
  close $handle
  set handle [open $prefix.obstructions w]
  puts -nonewline $handle [join [lmap obstruction $obstructions { string cat $obstruction \n }] ""]
  close $handle

  set handle [open $prefix.tcl w]
  puts $handle [join [list "source flow/$design/setup.tcl" "source flow/lib/common.tcl" "source flow/lib/repair_vt.tcl" \
    "set route_def $prefix.def" "set route_guides $prefix.guides" "set route_nets $prefix.nets" \
    "set route_drc $report" "set route_last_pass 24" "set route_out $prefix.odb" "set route_obstructions $prefix.obstructions" \
    "source eco/route_nets.tcl"] \n]
  close $handle
  file delete $prefix.odb
  exec openroad -exit -no_init -threads [ord::thread_count] -log $build_dir/logs/[file tail $prefix]_$attempt.log $prefix.tcl \
    > /dev/null 2>@1
  if {![file exists $prefix.odb]} {
    error "route of the stale nets wrote no database"
  }
}

proc copy_routed_wires {path names} {
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $path
  set routed_block [[$routed getChip] getBlock]
  set block [ord::get_db_block]
  foreach name $names {
    set tokens [wire_tokens [[$routed_block findNet $name] getWire]]
    if {![llength $tokens]} {
      error "net $name has no wire after its route"
    }
    set copy [copy_wire $tokens [$block findNet $name]]
    if {[wire_tokens $copy] ne $tokens} {
      error "net $name: the copied wire differs from the routed one"
    }
  }
  odb::dbDatabase_destroy $routed
  puts "eco: wires of [llength $names] nets copied from $path"
}
