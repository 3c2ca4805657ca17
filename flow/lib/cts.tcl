set reports $build_dir/reports
file mkdir $reports

# BLOCK CLOCK TREE
source flow/$design/clock.tcl

# TREE
set_dont_use $dont_use_cells
clock_tree_synthesis {*}$cts_args
report_cts -out_file $reports/4_cts.tree.txt

# MACRO CLOCK PINS
# Each macro gets a buffer on the branch that feeds the leaf buffer of its host register, so
# that its clock arrives with its neighbours' and its pins do not load their leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {macro host} $macro_clock_hosts {
  set leaf [get_nets -of_objects [get_pins $host]]
  set leaf_buffer [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  set branch [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction == input"]]
  if {[llength $branch] != 1} {
    error "cts.tcl: the leaf of $host is not driven by a tree buffer"
  }
  set pins {}
  foreach name $macro_clock_pins {
    set pin [get_pins -of_objects [get_cells $macro] -filter "lib_pin_name == $name"]
    if {$pin eq ""} {
      error "cts.tcl: no pin $name on $macro"
    }
    lappend pins $pin
  }
  foreach pin $pins {
    connect_pin $branch $pin
  }
  set iterm [[$block findInst $macro] findITerm [lindex $macro_clock_pins 0]]
  lassign [$iterm getAvgXY] found x y
  set name [string trim [regsub -all {[^A-Za-z0-9]+} $macro _] _]_clock
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pins -buffer_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# LEGALISATION
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
report_clock_latency -include_internal_latency > $reports/4_cts.latency.txt
report_clock_skew -setup >> $reports/4_cts.latency.txt
report_clock_skew -hold >> $reports/4_cts.latency.txt

# SCAN CHAINS ON THE TREE
# Each chain takes its flops leaf by leaf (flow/lib/scan_tree.tcl), so that neighbours in a chain
# share a clock net and their links need no hold buffers.
source flow/lib/scan_tree.tcl
restitch_scan_chains_by_leaf $build_dir/4_cts.scan_chains.txt
estimate_parasitics -placement

# TIMING REPAIR
# The split clock gates load their enable nets and the scan enable tree again, so the design
# rules come first, with the scan enable case lifted as in placement.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair is bounded to one pass over the worst paths, because each move is slow at this
# size and global route repairs every failing endpoint again on routed estimates.
allow_repair_vt
repair_timing -setup -repair_tns 0 -max_iterations 200 -verbose
bar_repair_vt

# Hold repair may use the HB delay cells, which the dont-use list bars with the other weak
# cells. One delay cell replaces three or four BUFx2 on a hold path.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5
set_dont_use $dont_use_cells

# PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
