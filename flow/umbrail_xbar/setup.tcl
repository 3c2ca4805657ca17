# DESIGN
set design umbrail_xbar
set design_json design.json
set build_dir build/$design
set netlist $build_dir/1_synth.v

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# CONSTRAINTS
# The flow times the functional mode, whose SI arcs stay live, so hold repair covers the shift paths too.
set flow_sdc constraints/umbrail_xbar_func.sdc

# CORNERS
set corners {
  slow    SS
  fast    FF
}

# THRESHOLD VOLTAGES
# RVT stays in the set because every SDC drives its inputs from BUFx4_ASAP7_75t_R.
set vt_list {RVT LVT}
set flop_vt LVT

# CELLS
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFL*
  DFFASR*
  DHL*
  DLL*
}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R
set fill_cells {
  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R
  DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R
  DECAPx10_ASAP7_75t_R
}

# MACROS
# Only a typical Liberty view exists, so every corner reads it.
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef
set macro_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
set abc_delay_target 900                 ;# ps at SS, below the period for placement and wires
set abc_driver_cell BUFx4_ASAP7_75t_R
set abc_load_ff 4

# FLOORPLAN
set core_utilization 46
set core_aspect_ratio [expr {2.0 / 3.0}]  ;# height over width, a 3:2 outline

# SCAN
set scan_chains 8
set scan_register_chain 7                ;# holds exactly the reg_clk flops
set scan_chain_file $build_dir/scan_chains.txt
set synchroniser_first_stage *.meta_reg

# PLACEMENT
# Each cell keeps one empty site on both sides in global and detailed placement. Run 6's first
# detailed route pass ended with 31,392 violations, most of them M2 end-of-line keep-outs and
# rechecks at the pins of abutting cells (runs/r06_scan_by_leaf.rst).
set cell_padding_sites 1
set place_density 0.60                   ;# over padded cells, which fill about 54% of the free core

# ROUTING
# M1 carries only the cell pins and rails, and M8 and M9 carry the power mesh.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
