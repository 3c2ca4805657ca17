# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach the M8 and M9 mesh through straps on M5 to M7, and M9 carries the
# block's supply pins. The strap pitches hold the estimated static drop of the placed design
# near 2% on the worse rail, under the 2.8% that the grid is planned for.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# M6 straps are laid in runs. In each band that the floorplan keeps for bus tracks
# (pass_through_bands, in microns of die height) the strap nearest the band's middle is left
# out, which frees 10.1 um (158 tracks) and keeps the strap spacing short elsewhere.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 2.7
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set strap_count [expr {int(($core_top - $core_bottom - $m6_offset - 2 * $m6_width - $m6_spacing) / $m6_pitch) + 1}]
set left_out {}
if {[info exists pass_through_bands]} {
  foreach band $pass_through_bands {
    set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2.0 - $core_bottom - $m6_offset}]
    lappend left_out [expr {round($middle / $m6_pitch)}]
  }
}
set runs {}
set first 0
for {set strap 0} {$strap <= $strap_count} {incr strap} {
  if {$strap in $left_out || $strap == $strap_count} {
    if {$strap > $first} {
      lappend runs [expr {$m6_offset + $first * $m6_pitch}] [expr {$strap - $first}]
    }
    set first [expr {$strap + 1}]
  }
}
foreach {offset count} $runs {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $offset -number_of_straps $count
}

add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.128 -pitch 10.8 -offset 5.4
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
