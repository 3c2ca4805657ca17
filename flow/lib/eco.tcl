source flow/lib/eco_route.tcl
source flow/lib/scan_enable.tcl
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# STARTING POINT
# Masters, locations and pins of the routed design, to find the nets whose wires the repair
# makes stale.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# MARGINS
# The whole design is routed again after the repair, which moves slack and slew by a few
# picoseconds, so the repair keeps these margins (ps, and percent of the slew and
# capacitance limits).
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slew_margin 10
# Scan enable leaves whose worst slew on the extracted wires passes this share of the Liberty
# limit (ps) are cut into groups of at most 12 loads within 15 um (flow/lib/scan_enable.tcl).
# repair_design sees no wires on the nets it adds, and a leaf that it had buffered kept slews
# up to 389 ps at the clock gates' SE pins once routed again.
set scan_enable_slew_limit 320
set scan_enable_slew_share 0.75
# The route stage's bound on the router's passes (flow/lib/detail_route.tcl).
set detail_route_last_pass 24

set routed_state [placement_state]
set routed_pins [net_pins]

# ROUTE STATE
# The repair needs the router to carry it. With violations left by the route stage, the
# router's ECO pass also works on every one of them, so the repair is then left out and the
# routed database passes through unchanged.
set handle [open $reports/5_route.drc.rpt]
set route_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set repair [expr {$route_violations == 0}]
puts "eco: $route_violations violations in the routed database, repair [expr {$repair ? "applied" : "left out"}]"

# EXTRACTED PARASITICS
# Repair works on the routed wires, extracted in a session of their own (flow/lib/extract.tcl)
# and read by each corner, so that the fast corner keeps its own delays.
dict for {corner tag} $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_stage 5_2_eco_before

if {$repair} {
  # REPAIR
  # The incremental global route keeps the layers and adjustments of the route stage
  # (flow/lib/route.tcl), so that rerouted nets follow the same plan.
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M7 0.2
  global_route -start_incremental

  # The scan enable is held by case analysis, which would hide its nets from the design
  # rules, so the case is lifted for repair_design as in the tree stage.
  unset_case_analysis [get_ports scan_en]
  split_scan_enable_leaves $scan_enable_slew_limit $scan_enable_slew_share 12 15 BUFx4f_ASAP7_75t_R
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set_case_analysis 0 [get_ports scan_en]

  allow_repair_vt
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 0 -max_iterations 200 -verbose
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_iterations 300 -verbose
  bar_repair_vt

  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use $dont_use_cells

  # LEGALISATION
  # Only new and resized cells may move. Every other cell is locked while the placer runs,
  # so that the routed wires around them stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_state $name]
        && [lindex [dict get $routed_state $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # STALE WIRES
  # A net loses its wires when a pin was added or removed, or when a cell on it was resized
  # or moved. The router then routes it again from the incremental global route.
  set repaired_state [placement_state]
  set changed_cells {}
  dict for {name state} $repaired_state {
    if {![dict exists $routed_state $name] || [dict get $routed_state $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set stale 0
  foreach {name pins} [net_pins] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set touched [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    }
  }
  puts "eco: [dict size $changed_cells] cells new, resized or moved, $stale nets to route again"

  global_route -end_incremental -congestion_report_file $reports/5_2_eco_congestion.rpt
  global_connect

  # DETAILED ROUTE
  # The repair runs only on a clean route. The router then routes the whole design again from
  # the guides (flow/lib/eco_route.tcl), on the route stage's schedule. When the repair changed
  # nothing, the routed wires stand and the router is not run.
  if {[dict size $changed_cells] || $stale} {
    eco_detailed_route $reports/5_2_eco.drc.rpt $detail_route_last_pass
    set handle [open $reports/5_2_eco.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "eco: $violations DRC violations after detailed route"
  } else {
    puts "eco: no cell or net changed, the routed wires stand"
  }
} else {
  set changed_cells {}
  set stale 0
}

save_stage 5_2_eco

# TIMING AFTER THE ECO
if {[dict size $changed_cells] || $stale} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_2_eco.spef
} else {
  file copy -force $build_dir/5_route.spef $build_dir/5_2_eco.spef
}
dict for {corner tag} $corners {
  read_spef -corner $corner $build_dir/5_2_eco.spef
}
