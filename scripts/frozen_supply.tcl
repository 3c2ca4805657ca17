# DATABASES
# FROZEN_START is the database that was signed off, FROZEN_END the revision's.
foreach name {FROZEN_START FROZEN_END} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "frozen_supply: FAIL, $name is not set or its database is missing"
    exit 1
  }
}

# Each database is read, described and closed before the other is read, so that only one is
# held in memory at a time.
proc frozen_records {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "frozen_supply: FAIL, $path cannot be read or holds no design"
    exit 1
  }
  set block [[$db getChip] getBlock]

  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] \
        [list [$master getName] {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }

  set types [dict create]
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set counts [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set shape [list via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
            {*}[$box getViaXY] {*}$corners [$box getWireShapeType]]
        } else {
          set shape [list [[$box getTechLayer] getName] {*}$corners [$box getWireShapeType]]
        }
        dict incr counts $shape
      }
    }
    dict set types [$net getName] [$net getSigType]
    dict set shapes [$net getName] $counts
  }

  odb::dbDatabase_destroy $db
  return [list $macros $types $shapes]
}

lassign [frozen_records $::env(FROZEN_START)] start_macros start_types start_shapes
lassign [frozen_records $::env(FROZEN_END)] end_macros end_types end_shapes

# MACROS
set differences {}
set macros_changed 0
foreach name [lsort -unique [concat [dict keys $start_macros] [dict keys $end_macros]]] {
  if {![dict exists $end_macros $name]} {
    lappend differences "macro $name is missing in the end"
  } elseif {![dict exists $start_macros $name]} {
    lappend differences "macro $name is new in the end"
  } elseif {[dict get $start_macros $name] ne [dict get $end_macros $name]} {
    lappend differences "macro $name was {[dict get $start_macros $name]}, is {[dict get $end_macros $name]}"
  } else {
    continue
  }
  incr macros_changed
}

# SUPPLY NETS
# Shapes are counted, not only collected, so that a doubled shape is a difference too.
# Coordinates are in database units.
set shapes_changed 0
set compared {}
foreach net [lsort -unique [concat [dict keys $start_types] [dict keys $end_types]]] {
  set before {}
  set after {}
  if {![dict exists $start_types $net]} {
    lappend differences "supply net $net is missing in the start"
  } elseif {![dict exists $end_types $net]} {
    lappend differences "supply net $net is missing in the end"
  } elseif {[dict get $start_types $net] ne [dict get $end_types $net]} {
    lappend differences "supply net $net was [dict get $start_types $net], is [dict get $end_types $net]"
  }
  if {[dict exists $start_shapes $net]} {
    set before [dict get $start_shapes $net]
  }
  if {[dict exists $end_shapes $net]} {
    set after [dict get $end_shapes $net]
  }
  set total 0
  foreach shape [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set was [expr {[dict exists $before $shape] ? [dict get $before $shape] : 0}]
    set is [expr {[dict exists $after $shape] ? [dict get $after $shape] : 0}]
    incr total $was
    if {$was != $is} {
      lappend differences "$net shape {$shape}: $was in the start, $is in the end"
      incr shapes_changed [expr {abs($was - $is)}]
    }
  }
  if {[dict exists $start_types $net]} {
    lappend compared "$total $net"
  }
}

# VERDICT
foreach type {POWER GROUND} {
  if {$type ni [dict values $start_types]} {
    lappend differences "the start holds no $type net"
  }
}
foreach entry $compared {
  if {[lindex $entry 0] == 0} {
    lappend differences "the start holds no special shape of [lindex $entry 1]"
  }
}
if {[dict size $start_macros] == 0} {
  lappend differences "the start holds no block macro"
}
if {[llength $differences]} {
  puts "frozen_supply: FAIL, $macros_changed macros and $shapes_changed special shapes differ"
  foreach line [lrange $differences 0 9] {
    puts "frozen_supply: $line"
  }
  if {[llength $differences] > 10} {
    puts "frozen_supply: and [expr {[llength $differences] - 10}] more"
  }
  exit 1
}
puts "frozen_supply: PASS, [dict size $start_macros] macros and [join $compared " and "] special shapes equal"
