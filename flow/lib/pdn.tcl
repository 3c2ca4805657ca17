# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the M8 and M9 mesh through sparse straps on M5 to M7. M9 carries
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7

# M6 straps are laid in runs that leave out the bands which the floorplan keeps free for
# bus tracks (pass_through_bands, in microns of die height).
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 2.7
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
if {![info exists pass_through_bands]} {
  set pass_through_bands {}
}
set runs {}
set run_offset ""
set run_count 0
for {set offset $m6_offset} {$core_bottom + $offset + 2 * $m6_width + $m6_spacing < $core_top} \
    {set offset [expr {$offset + $m6_pitch}]} {
  set low [expr {$core_bottom + $offset - $m6_width}]
  set high [expr {$core_bottom + $offset + 2 * $m6_width + $m6_spacing}]
  set free 1
  foreach band $pass_through_bands {
    if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
      set free 0
    }
  }
  if {$free} {
    if {$run_offset eq ""} {
      set run_offset $offset
    }
    incr run_count
  } elseif {$run_count} {
    lappend runs $run_offset $run_count
    set run_offset ""
    set run_count 0
  }
}
if {$run_count} {
  lappend runs $run_offset $run_count
}
foreach {offset count} $runs {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $offset -number_of_straps $count
}

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 8.1

# Default cut arrays between M6 and M7 break the V6 spacing rule, and between M8 and M9 the
# layout check, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# Straps on M5 join the macros' M4 supply pins and meet the core's M6 straps over them.
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.2
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
