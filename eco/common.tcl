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
# each routed wire is copied back and read again to confirm the copy. A held signal net that a
# violation names is released and routed too, in a new session, at most route_attempts times.
# Clock nets are never released.
set route_attempts 3

proc route_nets {names stage report start} {
  global build_dir route_attempts
  set block [ord::get_db_block]
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  set start_block [[$start_db getChip] getBlock]
  set released {}
  for {set attempt 1} {1} {incr attempt} {
    set prefix $build_dir/${stage}_route
    route_session $names $prefix $report $attempt [start_guides $start_block $names]
    set neighbours {}
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      if {$name ni $names && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
        lappend neighbours $name
      }
    }
    set neighbours [lsort -unique $neighbours]
    if {![llength $neighbours] || $attempt == $route_attempts} {
      break
    }
    puts "eco: attempt $attempt left [route_violations $report] violations, released [join $neighbours {, }]"
    file copy -force $report $report.$attempt
    foreach name $neighbours {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    lappend names {*}$neighbours
    lappend released {*}$neighbours
  }
  odb::dbDatabase_destroy $start_db
  copy_routed_wires $prefix.odb $names
  return $released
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
      foreach source [lrange $line 1 end] {
        if {[string match net:* $source]} {
          lappend names [string range $source 4 end]
        }
      }
    }
  }
  close $handle
  return $names
}

proc route_session {names prefix report attempt start_guides} {
  global build_dir design
  write_def $prefix.def
  write_guides $prefix.all_guides

  set listed [dict create]
  foreach name $names {
    dict set listed $name 1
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
  close $output
  file delete $prefix.all_guides

  set handle [open $prefix.nets w]
  puts $handle [join $names \n]
  close $handle

  set handle [open $prefix.tcl w]
  puts $handle [join [list "source flow/$design/setup.tcl" "source flow/lib/common.tcl" "source flow/lib/repair_vt.tcl" \
    "set route_def $prefix.def" "set route_guides $prefix.guides" "set route_nets $prefix.nets" \
    "set route_drc $report" "set route_last_pass 24" "set route_out $prefix.odb" \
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
