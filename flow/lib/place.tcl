if {![info exists place_step]} {
  set place_step all                    ;# global ends at 3_1_gplace, detail starts from it
}
set block [ord::get_db_block]

if {$place_step in {global all}} {

  # GLOBAL PLACEMENT
  # The cells fill close to half of the free area between the macros, and with their padding
  # (setup.tcl) about 54%, so the target density leaves the logic spread almost evenly. A single
  # timing-driven pass at 30% overflow came within 0.5% of the wirelength of the default two
  # passes in 70% of the time (14 against 20 minutes on four threads).
  global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding_sites -pad_right $cell_padding_sites \
    -timing_driven_net_reweight_overflow {30}

  # SCAN CHAINS
  stitch_scan_chains
  global_connect

  # Standard cells that the floorplan fixed are released, so that repair and legalization
  # can move them.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }

  # STAGE CHECKS
  # The session read the flow SDC before this stage, so it is read again here to see its
  # messages. An object that a constraint names and the design lacks fails the stage.
  set failures {}
  sta::redirect_string_begin
  read_sdc $flow_sdc
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[string match "*not found*" $line] || [string match "*no valid objects*" $line]} {
      lappend failures "sdc: $line"
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained [string trim [sta::redirect_string_end]]
  if {$unconstrained ne ""} {
    lappend failures "timing: [lindex [split $unconstrained "\n"] 0]"
  }

  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro: $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend failures "macro: $name is off the placement grid"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend failures "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst &&
          [$box xMax] > [[$other getBBox] xMin] && [[$other getBBox] xMax] > [$box xMin] &&
          [$box yMax] > [[$other getBBox] yMin] && [[$other getBBox] yMax] > [$box yMin]} {
        lappend failures "macro: $name overlaps [$other getName]"
      }
    }
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
      lappend failures "supply: $net grid is not connected"
    }
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "gplace check: $failure"
    }
    error "gplace: [llength $failures] stage checks failed"
  }
  save_stage 3_1_gplace
}

if {$place_step in {detail all}} {

  # TIE CELLS
  # Synthesis leaves one tie cell of each kind. The high one drove 1,292 pins (every macro's
  # write mask among them) with a slew of 27 ns, so each load gets a tie cell of its own.
  foreach {cell port} $tie_cells {
    repair_tie_fanout -separation 0.5 $cell/$port
  }

  # PORT BUFFERS AND REPAIR
  # The flow SDC holds scan_en at 0, and repair_design leaves a constant net alone. The case
  # is lifted while it runs, so that the 21,000 scan enable pins get a buffer tree.
  estimate_parasitics -placement
  buffer_ports
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]

  # SETUP REPAIR
  repair_timing -setup -repair_tns 100
  global_connect

  # DETAILED PLACEMENT
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  save_stage 3_place {odb v}
}
