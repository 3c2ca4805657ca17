# WIRE TOKENS
# A wire is read as the decoder's list of opcodes, with layers, vias and pins by name, so that
# wires of two databases can be compared and copied. The position of each point in the wire
# is kept, because a branch refers to it.
proc wire_tokens {wire} {
  set tokens {}
  if {$wire eq "NULL"} {
    return $tokens
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        lappend tokens [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 - 2 - 3 {
        set kind [lindex {junction short virtual} [expr {$op - 1}]]
        lappend tokens [list $kind [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lappend tokens [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      }
      5 {
        lappend tokens [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      }
      6 {
        lappend tokens [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      }
      7 {
        lappend tokens [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      }
      8 {
        # getRect has no Tcl binding, so the patch is read from the wire's own data
        set index [$decoder getJunctionId]
        lappend tokens [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend tokens [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend tokens [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        lappend tokens [list rule [[$decoder getRule] getName]]
      }
      12 {
        break
      }
      default {
        error "wire of [[$wire getNet] getName]: unknown opcode $op"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $tokens
}

# WIRE COPY
# The tokens of a wire read in another database are encoded again on a net of this one.
# Branches refer to the copied points by their new positions.
proc copy_wire {tokens net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  foreach token $tokens {
    switch -- [lindex $token 0] {
      path {
        lassign $token kind layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $token kind junction layer type
        $encoder newPath [dict get $junctions $junction] $type
      }
      short {
        lassign $token kind junction layer type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      virtual {
        lassign $token kind junction layer type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type
      }
      point {
        lassign $token kind x y junction
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $token kind x y ext junction
        dict set junctions $junction [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $token kind name junction
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "wire of [$net getName]: via $name is not in the database"
        }
        dict set junctions $junction [$encoder addVia $via]
      }
      tech_via {
        lassign $token kind name junction
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}[lrange $token 1 end]
      }
      iterm {
        lassign $token kind inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $token 1]]
      }
      rule {
        error "wire of [$net getName]: non-default rules are not copied"
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  return $wire
}

# HELD WIRES
# A net's wires become special wiring, which the router neither rips up nor routes.
proc hold_net {net} {
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }

  # The path iterator leaves out the router's patches, so they are placed from the wire's
  # tokens, each on the layer of the point before it.
  set tech [[[$net getBlock] getDataBase] getTech]
  foreach token [wire_tokens $wire] {
    switch -- [lindex $token 0] {
      path - junction - short - virtual {
        set layer [$tech findLayer [lindex $token end-1]]
      }
      point - point_ext {
        lassign $token kind x y
      }
      via - tech_via {
        set via [expr {[lindex $token 0] eq "via" ? [[$net getBlock] findVia [lindex $token 1]] : [$tech findVia [lindex $token 1]]}]
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
      rect {
        lassign $token kind left bottom right top
        odb::dbSBox_create $special $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  odb::dbWire_destroy $wire
  $net setSpecial
}

