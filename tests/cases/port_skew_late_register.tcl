# A port register clocked 100 ps late, which scripts/port_skew.tcl must reject.
source flow/umbrail_xbar/setup.tcl
source flow/lib/common.tcl
set ::clock_tree_built 1
source flow/lib/repair_vt.tcl
load_stage 4_cts

set late_pin [get_pins {pt_out[141]_reg/CLK}]
foreach step {1 2 3} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $late_pin -buffer_name late_clock_$step
}
estimate_parasitics -placement
source scripts/port_skew.tcl
