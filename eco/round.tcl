set reports $build_dir/reports
file mkdir $reports
# The base's closing round names its own stage.
if {![info exists round_stage]} {
  set round_stage eco_round$round
}
set stage $round_stage

# STARTING POINT
eco_load $eco_start.odb $eco_start.spef
set_cell_padding
set block [ord::get_db_block]
set start_cells [cell_state]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_pins [net_pins]
set before [timing_summary]
foreach line [summary_lines before $before] {
  puts "eco: $line"
}

# The base's fill returns after routing.
remove_fillers

# REPAIR
# The incremental global route keeps the layers and adjustments of the route stage, so that
# rerouted nets follow the same plan. Pin swaps, cloning and buffer removal stay off, so that
# every change is a size, a threshold voltage or a new buffer.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

allow_repair_vt
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations 300 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
bar_repair_vt

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
set_dont_use $dont_use_cells

# LEGALISATION
# Only new and resized cells may move. Every other cell, decaps included, is locked while the
# placer runs, so that the routed wires around it stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_masters $name]
      && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set end_cells [cell_state]
set touched [touched_cells $start_cells $end_cells]

# A threshold voltage swap in place keeps every pin and routing obstruction, so the wires on
# such a cell stand.
set changed [dict create]
set swapped_in_place 0
foreach kind {added resized moved} {
  foreach name [dict get $touched $kind] {
    if {$kind eq "resized" && [same_pins [dict get $start_cells $name] [dict get $end_cells $name]]} {
      incr swapped_in_place
      continue
    }
    dict set changed $name 1
  }
}
set slvt [slvt_share $end_cells]

# REPAIR VIEW
# Worst slack as the repair left it, against which the round's margins are measured.
set repair_view [slack_lines "repair view"]

# ROUTE
# Only the stale nets are routed again, in a session of their own in which every other wire
# is held as special wiring (eco/route_nets.tcl), and their new wires are copied back. The
# whole-design reroute of flow/lib/eco_route.tcl stays as a fallback (eco_route_scope whole).
set stale [destroy_stale_wires $start_pins $changed]
puts "eco: [dict size $changed] cells new, resized or moved, $swapped_in_place swapped in place, [llength $stale] nets to route again"

# The incremental global route removes the wires of every net on a resized cell, those of
# cells swapped in place too. Their pins did not move, so their signed-off wires are copied
# back from the start.
set wired [lmap net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net getName
}]
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
set restored [lmap name $wired {
  if {[[$block findNet $name] getWire] ne "NULL"} continue
  set name
}]
copy_routed_wires $eco_start.odb $restored

# The nets of added cells have never had wires.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getName] ni $stale
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend stale [$net getName]
  }
}
puts "eco: [llength $stale] nets to route with the new ones"
save_stage ${stage}_repair

set route_start [clock seconds]
set released {}
if {$eco_detail_route && $eco_route_scope eq "whole"} {
  eco_detailed_route $reports/$stage.drc.rpt 24
} elseif {$eco_detail_route} {
  set released [route_nets $stale $stage $reports/$stage.drc.rpt $reports/$stage.wire_check.rpt $eco_start.odb]
}
if {$eco_detail_route} {
  set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
  set violations [route_violations $reports/$stage.drc.rpt]
  set checked [expr {$eco_route_scope eq "whole" ? "n/a" : [route_violations $reports/$stage.wire_check.rpt]}]
  set obstructed [expr {$eco_route_scope eq "whole" ? 0 : [obstruction_violations $reports/$stage.drc.rpt]}]
  puts [format "eco: %d DRC violations after detailed route (scope %s), %s in the wire check, %.1f min" $violations $eco_route_scope \
    $checked $route_minutes]
}
eco_fill
check_placement -verbose
global_connect

# The database is written ahead of extraction, which drops the router's patches.
save_stage $stage

# TIMING AFTER THE ROUND
if {$eco_detail_route} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -global_routing
  set parasitics "global route"
}
set after [timing_summary]

# ROUND REPORT
# Counts are against the round's start. The running total adds the rounds up, and the budget
# is 5% of the base's cells.
set base_cells [dict size $start_cells]
set running 0
if {$round > 1} {
  set handle [open $reports/eco_round[expr {$round - 1}].txt]
  foreach line [split [read $handle] \n] {
    regexp {^base cells (\d+)$} $line -> base_cells
    regexp {^running total (\d+)$} $line -> running
  }
  close $handle
}
set counts [lmap kind {added removed resized moved} { llength [dict get $touched $kind] }]
set round_total [tcl::mathop::+ {*}$counts]
incr running $round_total
set lines [list "round $round" "start $eco_start.odb" "base cells $base_cells"]
foreach kind {added removed resized moved} count $counts {
  lappend lines "$kind $count"
}
lappend lines "touched $round_total" "running total $running" \
  "budget [expr {$base_cells * 5 / 100}]" [format "slvt share %.2f%%" $slvt] "swapped in place $swapped_in_place" "wires restored [llength $restored]" "nets rerouted [expr {[llength $stale] + [llength $released]}]" \
  "after parasitics $parasitics"
if {$eco_detail_route} {
  lappend lines "route scope $eco_route_scope" "stale nets [llength $stale]" "neighbours released [llength $released] $released" \
    "route violations $violations, $obstructed of them against the session's obstructions" "wire check violations $checked" [format "route time %.1f min" $route_minutes]
}
lappend lines {*}[summary_lines before $before] {*}[summary_lines after $after]
lappend lines {*}$repair_view {*}[slack_lines "after $parasitics"]
set handle [open $reports/$stage.txt w]
puts $handle [join $lines \n]
close $handle
puts [join [lmap line $lines { string cat "eco: " $line }] \n]

set handle [open $reports/$stage.cells.txt w]
foreach kind {added removed resized moved} {
  foreach name [dict get $touched $kind] {
    puts $handle "$kind $name"
  }
}
close $handle

if {$slvt > 25.0} {
  error [format "SLVT is %.2f%% of cells, above 25%%" $slvt]
}
