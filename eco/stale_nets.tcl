# NETS WHOSE WIRES THE REPAIR ALREADY REMOVED
# When the resizer stops with RSZ-0074 and the repair guard runs it again, the incremental
# global route has already removed the wires of every net on a cell that the repair resized,
# those of threshold swaps in place included, before the round judges which nets are stale.
# destroy_stale_wires (eco/common.tcl) passes over a net without a wire, so none was judged
# stale, none was copied back, and every such net was routed again as a net without wires:
# 458 nets in round 1 of runs 15 and 16, 112 of whose cells were swapped in place, where a
# round without RSZ-0074 (run 16, trial t2) judged 26 stale and copied back 15. Here a net
# that had a wire at the round's start and has none now is judged as the stock procedure
# judges a wired one: stale if a pin was added or removed or a cell on it changed, and
# otherwise its signed-off wire is copied back from the start.
rename destroy_stale_wires stock_destroy_stale_wires

proc destroy_stale_wires {pins_before changed} {
  global eco_start
  set block [ord::get_db_block]
  set start [start_block]
  set lost {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    set before [$start findNet [$net getName]]
    if {$before ne "NULL" && [$before getWire] ne "NULL"} {
      lappend lost [$net getName]
    }
  }
  set stale [stock_destroy_stale_wires $pins_before $changed]
  set pins [net_pins]
  set restore {}
  foreach name $lost {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins $name]}]
    foreach iterm [[$block findNet $name] getITerms] {
      if {$touched} {
        break
      }
      set touched [dict exists $changed [[$iterm getInst] getName]]
    }
    if {$touched} {
      lappend stale $name
    } else {
      lappend restore $name
    }
  }
  puts "eco: [llength $lost] nets had lost their wires before the stale nets were judged,\
    [expr {[llength $lost] - [llength $restore]}] of them stale"
  if {[llength $restore]} {
    copy_routed_wires $eco_start.odb $restore
  }
  return $stale
}
