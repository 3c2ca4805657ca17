# TREE WIRES
# The tree runs mostly on M5 (19 ohm/um). The kit's clock default of 51 ohm/um would make
# the builder size the tree for an insertion delay about half again too long.
set_wire_rc -clock -layer M5

# TREE CELLS
set clock_buffer BUFx12_ASAP7_75t_L
set root_buffer BUFx24_ASAP7_75t_L
set macro_clock_buffer BUFx24_ASAP7_75t_L   ;# two macro clock pins of 25 fF each
# The builder's own non-default rules are left off. It gives each gated subtree a rule of its
# own (about 1,750 after the gate split), and on a 25 um crop of the routed design they cost the
# detailed router two to three times the CPU time of the same crop without them.
set cts_args [list \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none]

# CLOCK GATE SPLIT
# A gate that drives a whole buffer tree has its clock pin that tree's delay ahead of its
# registers, and the allocation loop ends on the gate enables.
# Gates with more registers than clock_gate_sinks are copied, one copy for each group of nearby
# registers, so that every gate drives its registers without buffers below it.
set clock_gate_cell ICGx2_ASAP7_75t_L
set clock_gate_sinks 16

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex [$sink getAvgXY] 1 }]
  set ys [lmap sink $sinks { lindex [$sink getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap sink $sinks { list [lindex [$sink getAvgXY] $axis] $sink }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 1 }]
  set high [lmap item [lrange $sorted $half end] { lindex $item 1 }]
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
  set groups [split_sinks $sinks $clock_gate_sinks]
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
      set copy_net [odb::dbNet_create $block [$gated_net getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        $sink disconnect
        $sink connect $copy_net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates], copies added: $copies"

# CLOCK ROOTS
# Each clock pin drives one buffer, placed where its tree is to start. The builder then
# grows the tree from that buffer and leaves the wire from the pin alone.
proc insert_clock_root {port x y} {
  global root_buffer
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $root_buffer -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name ${port}_root -net_name ${port}_tree
  puts [format "clock root: %s at (%.2f, %.2f) um" $port $x $y]
}

# The core tree starts at the core centre, so that the branches to the four port bands
# are about equally long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
insert_clock_root core_clk $centre_x $centre_y

# The register clock reaches only the register port, so its root goes to the middle of
# those flops.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
insert_clock_root reg_clk [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]

# MACRO CLOCK PINS
# The builder would give the macros a tree of their own, clocked well ahead of the flops
# around them. Their clock pins are taken off the net here, and after the tree each macro
# gets a buffer of its own beside the leaf buffer of the register nearest its clock pins.
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_clock_pins [sta::sta_to_db_pin $pin] 1
}
set macro_clock_pins {rclk wclk}
set macro_clock_hosts {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set iterm [$macro findITerm [lindex $macro_clock_pins 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set host ""
  set best_distance ""
  foreach sink [[$iterm getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isBlock] || ![dict exists $flop_clock_pins $sink]} {
      continue
    }
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set host [[$sink getInst] getName]/[[$sink getMTerm] getName]
    }
  }
  if {$host eq ""} {
    error "clock.tcl: no register shares the clock net of [$macro getName]"
  }
  dict set macro_clock_hosts [$macro getName] $host
  foreach pin_name $macro_clock_pins {
    set iterm [$macro findITerm $pin_name]
    disconnect_pin [get_nets [[$iterm getNet] getName]] [get_pins [$macro getName]/$pin_name]
  }
}
puts "macros off the tree: [dict size $macro_clock_hosts]"
