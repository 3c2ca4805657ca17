source flow/umbrail_xbar/setup.tcl

set database $build_dir/6_final.odb
if {[info exists ::env(PIN_DB)]} {
  set database $::env(PIN_DB)
}
if {![file exists $database]} {
  puts "pin_sides: FAIL, $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# TERMINALS
# Each pin goes to the die edge that its first shape lies nearest to. The position runs along
# that edge, west to east on N and S and south to north on W and E.
puts [format "%-28s %-6s %-4s %-5s %9s" pin dir side layer position]
set groups [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    puts "pin_sides: FAIL, $name has no shape"
    exit 1
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
    W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}]]
  set side N
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $edge
    }
  }
  set position [expr {double($side in {N S} ? $x : $y) / $dbu}]
  set layer [[$box getTechLayer] getName]
  set direction [string tolower [$bterm getIoType]]
  puts [format "%-28s %-6s %-4s %-5s %9.3f" $name $direction $side $layer $position]

  # Bus and port of the pin, for the summary
  set bus [regsub {\[[0-9]+\]$} [string map {\\ {}} $name] {}]
  set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : 0}]
  dict lappend groups [list $side $bus] [list $bit $position $layer]
}

# SUMMARY
# One line for each bus on each side: pins, layers, the span along the edge and whether the
# bits rise or fall along it.
puts ""
puts [format "%-4s %-24s %5s %-8s %9s %9s  %s" side bus pins layers from_um to_um order]
foreach key [lsort -index 0 [lsort -dictionary -index 1 [dict keys $groups]]] {
  lassign $key side bus
  set pins [lsort -integer -index 0 [dict get $groups $key]]
  set positions [lmap pin $pins { lindex $pin 1 }]
  set layers [lsort -unique [lmap pin $pins { lindex $pin 2 }]]
  set order single
  if {[llength $pins] > 1} {
    set order [expr {[lindex $positions end] > [lindex $positions 0] ? "rising" : "falling"}]
    foreach first [lrange $positions 0 end-1] second [lrange $positions 1 end] {
      if {($second > $first) != ($order eq "rising")} {
        set order mixed
        break
      }
    }
  }
  puts [format "%-4s %-24s %5d %-8s %9.3f %9.3f  %s" $side $bus [llength $pins] [join $layers ,] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] $order]
}
# SUPPLY PINS
# A supply pin has many shapes over the die, so only their count, layers and extent are given.
puts ""
foreach bterm $supplies {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  set widths [lsort -unique [lmap box $boxes { format %.3f [expr {double(min([$box getDX], [$box getDY])) / $dbu}] }]]
  set extent [list \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  puts [format "supply %s %s: %d shapes on %s, %s um wide, over %s um" [$bterm getName] \
    [string tolower [$bterm getSigType]] [llength $boxes] [join $layers ,] [join $widths ,] \
    [join [lmap value $extent { format %.3f [expr {double($value) / $dbu}] }] " "]]
}
puts [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
