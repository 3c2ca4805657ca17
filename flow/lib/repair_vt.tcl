# SLVT FOR REPAIR
# SLVT cells join the libraries from the clock tree on. They stay barred except in the last
# setup repair of a stage, so that only paths still failing get them and the share stays
# well under the 20% that the base revision keeps (the ECO may go to 25%).
set repair_vt SLVT
set repair_vt_cells *_ASAP7_75t_SL
set repair_vt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
lappend dont_use_cells $repair_vt_cells

# This file is sourced ahead of load_stage. The SLVT Liberty must be read before the database
# and the SDC: an instance whose Liberty cell arrives later keeps no timing arcs, and an SLVT
# root buffer then left every core_clk register unclocked.
rename read_liberties read_base_liberties
proc read_liberties {} {
  global corners repair_vt
  read_base_liberties
  dict for {corner tag} $corners {
    foreach file [liberty_files $tag $repair_vt] {
      read_liberty -corner $corner $file
    }
  }
}

rename load_stage load_base_stage
proc load_stage {stage} {
  global repair_vt_lef
  load_base_stage $stage
  if {[[ord::get_db] findLib [file rootname [file tail $repair_vt_lef]]] eq "NULL"} {
    read_lef -library $repair_vt_lef
  }
}

proc allow_repair_vt {} {
  global dont_use_cells repair_vt_cells
  unset_dont_use [get_lib_cells */$repair_vt_cells]
  set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $repair_vt_cells]
}

proc bar_repair_vt {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}
