set reports $build_dir/reports
file mkdir $reports
set top [[ord::get_db_block] getName]

# SLEW ON THE ROUTED WIRES
# Each pin over the slew limit on the last route's extracted wires (finish_spef), with the
# scan enable free, gets its driver swapped to the SLVT twin of its cell. The twin has the
# same footprint and pins, so the route and its parasitics stand. On run 10b one scan chain
# link of 120 um, driven by an SDFHx1, read 352 ps at its far end, and 309 ps after the swap.
if {![info exists finish_spef]} {
  set finish_spef $build_dir/5_3_round.spef
}
dict for {corner tag} $corners {
  read_spef -corner $corner $finish_spef
}
unset_case_analysis [get_ports scan_en]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
set swapped {}
foreach pin [slew_violators] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  if {![llength $driver]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]]
  if {$twin ne "NULL" && [$twin getName] ne $master && [$inst swapMaster $twin]} {
    lappend swapped "[$inst getName] $master"
  }
}
set left [slew_violators]
puts "finish: [llength $swapped] drivers swapped to SLVT for slew, [llength $left] pins still over the limit"
foreach line $swapped {
  puts "finish: swapped $line"
}
set_case_analysis 0 [get_ports scan_en]

# FILL
# A filler must carry the implant of its neighbours, so every fill cell is taken in each
# threshold voltage of the set.
set fillers {}
foreach vt [concat $vt_list $repair_vt] {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  foreach cell $fill_cells {
    lappend fillers [regsub {_[A-Z]+$} $cell _$tag]
  }
}
# The placement padding only spaces the logic cells for pin access. Fill may take those
# sites, and the placement check judges the layout without it.
set_placement_padding -global -left 0 -right 0
filler_placement $fillers
check_placement -verbose

# SUPPLIES
global_connect

# DATABASE AND VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final {odb def}

# Cells without a signal pin (taps, fillers, decaps) stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signal_pins]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v.part
file rename -force $build_dir/6_final.v.part $build_dir/6_final.v

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF, so the file is
# written beside the DEF with relative paths.
set lef_files [concat [list $tech_lef] [cell_lef_files] [list $repair_vt_lef $macro_lef]]
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach file $lef_files {
  append lef_entries "<lef-files>[exec realpath --relative-to=$build_dir $file]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set handle [open $build_dir/6_final.lyt w]
puts -nonewline $handle $technology
close $handle

set gds_files {}
foreach vt [concat $vt_list $repair_vt] {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_220121a.gds
}

# The register-file macro has no layout in the kit and stays an empty cell.
set ::env(GDS_ALLOW_EMPTY) $macro_master
exec klayout -zz -rd design_name=$top -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= \
  -rd out_file=$build_dir/6_final_part.gds -rd tech_file=$build_dir/6_final.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $build_dir/6_final_part.gds $build_dir/6_final.gds

# EXTRACTION
# One extraction serves both corners, and each corner reads it, so that the fast corner
# is not timed with the slow corner's annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
dict for {corner tag} $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
