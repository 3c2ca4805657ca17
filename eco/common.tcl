source flow/lib/eco_route.tcl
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

# STALE WIRES
# A net loses its wires when a pin was added or removed, or when a cell on it was added,
# resized or moved.
proc destroy_stale_wires {pins_before changed} {
  set block [ord::get_db_block]
  set stale 0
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
      incr stale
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
