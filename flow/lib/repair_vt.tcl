# SLVT FOR REPAIR
# SLVT cells join the libraries from the clock tree on. They stay barred except in the last
# setup repair of a stage, so that only paths still failing get them and the share stays
# well under the 20% that the base revision keeps (the ECO may go to 25%).
set repair_vt SLVT
set repair_vt_cells *_ASAP7_75t_SL

dict for {corner tag} $corners {
  foreach file [liberty_files $tag $repair_vt] {
    read_liberty -corner $corner $file
  }
}

set repair_vt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[[ord::get_db] findLib [file rootname [file tail $repair_vt_lef]]] eq "NULL"} {
  read_lef -library $repair_vt_lef
}

lappend dont_use_cells $repair_vt_cells
set_dont_use $dont_use_cells

proc allow_repair_vt {} {
  global dont_use_cells repair_vt_cells
  unset_dont_use [get_lib_cells */$repair_vt_cells]
  set_dont_use [lsearch -all -inline -not -exact $dont_use_cells $repair_vt_cells]
}

proc bar_repair_vt {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}
