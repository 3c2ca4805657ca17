# LIBRARY FILES
# Cell Liberty of every Vt in the set at one corner (SS, FF or TT).
proc liberty_files {corner {vts {}}} {
  global platform_dir vt_list
  if {$vts eq ""} { set vts $vt_list }
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc cell_lef_files {} {
  global platform_dir vt_list
  set files {}
  foreach vt $vt_list {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $files
}

# LIBRARIES
# The standard cells come first, so that the session works in their ps and fF.
proc read_liberties {} {
  global corners macro_lib platform_dir
  source $platform_dir/liberty_suppressions.tcl
  # The kit's newer FF library for SIMPLE RVT lacks a few arcs of the SS one, which STA
  # reports for every cell on every read.
  suppress_message STA 1111
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach file [liberty_files $tag] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $macro_lib
  }
}

proc read_lefs {} {
  global tech_lef macro_lef
  read_lef $tech_lef
  foreach file [cell_lef_files] {
    read_lef $file
  }
  read_lef $macro_lef
}

# PARASITICS
# M8 and M9 get the extraction rules' resistance, because the kit leaves them at zero and
# the power grid analysis stops on that.
proc set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# STAGE DATABASES
proc load_netlist {} {
  global netlist design flow_sdc dont_use_cells
  read_lefs
  read_liberties
  read_verilog $netlist
  link_design $design
  set_dont_use $dont_use_cells
  read_sdc $flow_sdc
  set_rc
}

proc load_stage {stage} {
  global build_dir flow_sdc dont_use_cells
  read_liberties
  read_db $build_dir/$stage.odb
  set_dont_use $dont_use_cells
  read_sdc $flow_sdc
  set_rc
  set_cell_padding
}

# The padding lives in the session, not in the database, so every stage that places or
# legalizes cells sets it again.
proc set_cell_padding {} {
  global cell_padding_sites
  set_placement_padding -global -left $cell_padding_sites -right $cell_padding_sites
}

# Each file is written under a temporary name and then moved, so that a stopped run
# never leaves a database that make would take as complete.
proc save_stage {stage {formats {odb}}} {
  global build_dir
  file mkdir $build_dir
  foreach format $formats {
    set path $build_dir/$stage.$format
    switch $format {
      odb { write_db $path.part }
      v   { write_verilog $path.part }
      def { write_def $path.part }
    }
    file rename -force $path.part $path
  }
}

# STAGE REPORTS
proc report_stage {stage} {
  global build_dir
  set reports $build_dir/reports
  file mkdir $reports
  set path $reports/$stage.timing.txt
  set handle [open $path w]
  puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
  puts $handle [format "design area %.1f um2" [expr {[rsz::design_area] * 1e12}]]
  close $handle
  report_worst_slack -max >> $path
  report_worst_slack -min >> $path
  report_tns >> $path
  set handle [open $path a]
  puts $handle "max slew violations [sta::max_slew_violation_count]"
  puts $handle "max capacitance violations [sta::max_capacitance_violation_count]"
  close $handle
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $path
}
