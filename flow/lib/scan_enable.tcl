# SCAN ENABLE LEAVES
# repair_design buffers the scan enable by fanout and estimated wire, and a leaf may then spread
# over 40 um or more. On the extracted route such leaves gave the clock gates' SE pins slews up
# to 389 ps against the 320 ps limit, which a stronger driver cannot mend, since the wire's own
# resistance sets it. Each leaf whose worst slew on the extracted wires passes a share of the
# limit is cut into groups of nearby loads, each with a buffer at its centre; the leaf's driver
# then sees only those buffers.

# Nets of the scan enable's fanout through buffers and inverters, from the port on.
proc scan_enable_nets {} {
  set block [ord::get_db_block]
  set start [[$block findBTerm scan_en] getNet]
  set nets {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most max_loads loads within max_span dbu in each direction, by halving the
# longer side at the median.
proc scan_enable_groups {loads max_loads max_span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_loads && $dx <= $max_span && $dy <= $max_span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [scan_enable_groups [lrange $sorted $half end] $max_loads $max_span]]
}

proc split_scan_enable_leaves {limit share max_loads max_span_um buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set max_span [expr {round($max_span_um * $dbu)}]
  set split 0
  set added 0
  foreach net [scan_enable_nets] {
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      lappend loads [list $iterm {*}[iterm_point $iterm]]
    }
    if {[llength $loads] < 2} {
      continue
    }
    if {$worst <= $share * $limit} {
      continue
    }
    set groups [scan_enable_groups $loads $max_loads $max_span]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    foreach group $groups {
      set xs [lmap load $group { lindex $load 1 }]
      set ys [lmap load $group { lindex $load 2 }]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      set name "scan_enable_split_$added"
      set inst [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block "${name}_net"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $leaf
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr added
    }
  }
  puts "scan enable: $split leaves over [expr {round($share * 100)}]% of the slew limit cut into $added groups"
  return $added
}
