# SCAN FLOPS
# Flops become scan flops before the core is sized, so that the outline covers their area.
if {[llength [info commands swap_scan_flops]]} {
  swap_scan_flops
}

# CORE SIZE
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set macro_width 0
set macro_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, [$master getWidth])}]
    set macro_height [expr {max($macro_height, [$master getHeight])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]

foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [$site_object getWidth]
set row_height [$site_object getHeight]

# Macros stand flush with every core edge, so the core is sized from the macro footprint in
# whole rows and sites. The height steps from there in units of both the row height and the
# M4 pitch (2.16 um), which keeps a macro at the top edge on a row and its M4 pins on tracks.
set macro_width [expr {$site_width * int(ceil(double($macro_width) / $site_width))}]
set macro_height [expr {$row_height * int(ceil(double($macro_height) / $row_height))}]
set m4_pitch [[$tech findLayer M4] getPitch]
set grid_step $row_height
while {$grid_step % $m4_pitch} {
  incr grid_step $row_height
}

set ideal_height [expr {sqrt($core_area * $core_aspect_ratio)}]
set core_height [expr {$macro_height + $grid_step * round(($ideal_height - $macro_height) / $grid_step)}]
set ideal_width [expr {$core_height / $core_aspect_ratio}]
set core_width [expr {$site_width * round($ideal_width / $site_width)}]

# The margin between die and core holds the pins' vias beside macros at the edge.
set margin $grid_step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]

puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# TRACKS
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# A bus bit is found under its bus name or, in a netlist with split ports, escaped.
proc find_pin {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "floorplan: no pin $name"
  }
  return $bterm
}

# Pins of one group go along an edge at a fixed step, alternating over the given layers,
# each snapped to its own layer's tracks. Start and step are in microns along the edge.
proc place_pin_row {side names start step layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set index 0
  foreach name $names {
    set bterm [find_pin $name]
    set layer [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    if {$side in {N S}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set target [expr {round(($start + $index * $step) * $dbu)}]
    set position [expr {$origin + $pitch * round(double($target - $origin) / $pitch)}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set depth [expr {4 * $width}]
    set coordinate [expr {double($position) / $dbu}]
    switch $side {
      N { set location [list $coordinate [expr {double([$die yMax]) / $dbu - $depth / 2}]] }
      S { set location [list $coordinate [expr {double([$die yMin]) / $dbu + $depth / 2}]] }
      W { set location [list [expr {double([$die xMin]) / $dbu + $depth / 2}] $coordinate] }
      E { set location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] $coordinate] }
    }
    if {$side in {N S}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# BLOCK FLOORPLAN
source flow/$design/floorplan.tcl

# TAPS AND ENDCAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/lib/pdn.tcl

save_stage 2_floorplan
