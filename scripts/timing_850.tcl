source flow/umbrail_xbar/setup.tcl
source flow/lib/common.tcl
set ::clock_tree_built 1
source flow/lib/repair_vt.tcl
source eco/common.tcl

# INPUTS
# TIMING_DB names a routed database and TIMING_SPEF its extracted parasitics, by default the
# SPEF beside the database.
set database $build_dir/6_final.odb
if {[info exists ::env(TIMING_DB)]} {
  set database $::env(TIMING_DB)
}
set parasitics [file rootname $database].spef
if {[info exists ::env(TIMING_SPEF)]} {
  set parasitics $::env(TIMING_SPEF)
}
if {[catch {eco_load $database $parasitics} message]} {
  puts "timing_850: FAIL, $message"
  exit 1
}

# SUMMARY
puts [format "timing_850: %s at core_clk %.1f ps" $database $::core_period]
foreach line [summary_lines timing_850: [timing_summary]] {
  puts $line
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format summary
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format summary
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
