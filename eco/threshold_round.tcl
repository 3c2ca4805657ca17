# THRESHOLD ROUND
# A round of threshold voltage swaps in place on the extracted wires of the round before, with
# no other move and no route. A swap keeps the cell's outline, pins and obstructions, so every
# wire stands and the start's SPEF stays exact: after each repair the view is read again from
# it, and the repair runs again until the worst setup slack at SS holds the margin, up to
# threshold_passes times. The repair times the nets of a swapped cell on estimates, so only
# that read-back counts.
#
# Why: the routing rounds lose setup between their repair's view and their extracted wires.
# On run 15's base, round 1 at 7eab448 read +10.19 ps in its view and -20.07 ps extracted
# (run 16). Reading the start's SPEF back after that repair, with estimates only for the 16
# nets that it split or made, gave +9.70 ps (run 17), so the view's estimates lose little; the
# loss comes with legalisation and the new wires of the 128 stale nets (net7216: 43 ps of wire
# delay to place7215/A in the base, 55 ps to place7214/A after the round, at SS). Vt swaps
# route nothing. On round 1's result at 7eab448, 22 swaps took setup from -20.07 to +3.13 ps
# read back from the SPEF, hold at FF staying at +6.04 ps (run 17).
set threshold_passes 3

set reports $build_dir/reports
file mkdir $reports
set stage eco_round$round

eco_load $eco_start.odb $eco_start.spef
set block [ord::get_db_block]
set start_cells [cell_state]
set before [timing_summary]
foreach line [summary_lines before $before] {
  puts "eco: $line"
}
set wired [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# REPAIR
# The resizer reports each swap to the global router, which needs its incremental mode. The
# incremental route is never ended, so it routes nothing.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental
allow_repair_vt
for {set pass 1} {$pass <= $threshold_passes} {incr pass} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -repair_tns 100 -max_iterations 300 -verbose
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $eco_start.spef
  }
  set worst [sta::worst_slack -max -corner slow]
  puts [format "eco: threshold pass %d: setup %.2f ps at SS on the start's SPEF" $pass $worst]
  if {$worst >= $eco_setup_margin} {
    break
  }
}
bar_repair_vt

set end_cells [cell_state]
set touched [touched_cells $start_cells $end_cells]
foreach kind {added removed moved} {
  if {[llength [dict get $touched $kind]]} {
    error "threshold round: [llength [dict get $touched $kind]] cells $kind"
  }
}
foreach name [dict get $touched resized] {
  if {![same_pins [dict get $start_cells $name] [dict get $end_cells $name]]} {
    error "threshold round: $name changed its outline or pins"
  }
}
set swapped [llength [dict get $touched resized]]
set slvt [slvt_share $end_cells]
set repair_view [slack_lines "repair view"]

# WIRES
# The incremental route drops the wires of the nets on a swapped cell; their pins did not
# move, so the start's wires are copied back.
set restored [lmap name [dict keys $wired] {
  if {[[$block findNet $name] getWire] ne "NULL"} continue
  set name
}]
copy_routed_wires $eco_start.odb $restored
foreach name [dict keys $wired] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "threshold round: net $name has no wire"
  }
}
check_placement -verbose
save_stage $stage

# TIMING AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/$stage.spef
}
set after [timing_summary]

# ROUND REPORT
# As the routing rounds' (eco/round.tcl), against the round's start.
set handle [open $reports/eco_round[expr {$round - 1}].txt]
foreach line [split [read $handle] \n] {
  regexp {^base cells (\d+)$} $line -> base_cells
  regexp {^running total (\d+)$} $line -> running
}
close $handle
incr running $swapped
set lines [list "round $round" "start $eco_start.odb" "base cells $base_cells" "added 0" "removed 0" "resized $swapped" "moved 0" \
  "touched $swapped" "running total $running" "budget [expr {$base_cells * 5 / 100}]" [format "slvt share %.2f%%" $slvt] \
  "swapped in place $swapped" "wires restored [llength $restored]" "nets rerouted 0" "after parasitics extracted" "route scope none"]
lappend lines {*}[summary_lines before $before] {*}[summary_lines after $after]
lappend lines {*}$repair_view {*}[slack_lines "after extracted"]
set handle [open $reports/$stage.txt w]
puts $handle [join $lines \n]
close $handle
puts [join [lmap line $lines { string cat "eco: " $line }] \n]

set handle [open $reports/$stage.cells.txt w]
foreach name [dict get $touched resized] {
  puts $handle "resized $name"
}
close $handle

# Swaps to faster cells can take hold slack from paths that share the swapped cells, and this
# round repairs no hold.
set hold [lindex [lsearch -index 0 -inline $after hold] 1]
if {$hold < 0} {
  error [format "threshold round: hold at FF %.2f ps after the swaps" $hold]
}
if {$slvt > 25.0} {
  error [format "SLVT is %.2f%% of cells, above 25%%" $slvt]
}
