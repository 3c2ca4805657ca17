# GEOMETRY
# Sizes are in database units from here on. Every x offset is a whole number of sites from
# the core's left edge and every macro y a whole number of 2.16 um steps from its bottom edge.
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

proc sites {microns} {
  global dbu site_width
  return [expr {$site_width * round($microns * $dbu / $site_width)}]
}

set macro_halo 1.08
set halo [sites $macro_halo]
set corner [sites 16.2]                  ;# west and east corners, pass-through stages
set back_gap [sites 1.08]                ;# between the backs of two pairs, inside their halos
set middle_min [sites 18.36]             ;# north and south middle, clock and register pins
set free_width [expr {$core_width - 2 * $corner - $middle_min - 8 * $macro_width - 2 * $back_gap}]
set channel [expr {$site_width * ($free_width / 4 / $site_width)}]
set middle [expr {$core_width - 2 * $corner - 8 * $macro_width - 2 * $back_gap - 4 * $channel}]
if {$channel - 2 * $halo < [sites 14.0]} {
  error "floorplan: channel of [microns $channel] um leaves rows too short for taps"
}

# MACROS
# A macro is found by its hierarchical path, written with dots whatever the netlist's divider.
proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {} / .} [$inst getName]] eq $path} {
      return $inst
    }
  }
  error "floorplan: no macro $path"
}

proc place_sram {path x y orientation} {
  global core_left core_bottom halo
  set inst [find_macro $path]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [microns [expr {$core_left + $x}]] [microns [expr {$core_bottom + $y}]]]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# CPU port rows
# Each buffer's two macros face each other across a channel that holds its data registers.
# West of the middle the low macro is mirrored so that its pins face east; the east half is
# the mirror image of the west half.
set input_low $corner
set input_high [expr {$input_low + $macro_width + $channel}]
set reorder_low [expr {$input_high + $macro_width + $back_gap}]
set reorder_high [expr {$reorder_low + $macro_width + $channel}]
set north_y [expr {$core_height - $macro_height}]
set channels {}

foreach {port y half} [list 0 $north_y west 1 $north_y east 2 0 west 3 0 east] {
  set prefix "g_cpu\[$port\].u_port"
  set pairs [list \
    $prefix.u_buffer.u_sram_low.u_macro $prefix.u_buffer.u_sram_high.u_macro $input_low $input_high \
    "$prefix.u_reorder.g_sram\[0\].u_sram.u_macro" "$prefix.u_reorder.g_sram\[1\].u_sram.u_macro" \
    $reorder_low $reorder_high]
  foreach {low_path high_path low high} $pairs {
    if {$half eq "west"} {
      place_sram $low_path $low $y MY
      place_sram $high_path $high $y R0
      lappend channels [expr {$low + $macro_width}] $high $y
    } else {
      set low [expr {$core_width - $low - $macro_width}]
      set high [expr {$core_width - $high - $macro_width}]
      place_sram $low_path $low $y R0
      place_sram $high_path $high $y MY
      lappend channels [expr {$high + $macro_width}] $low $y
    }
  }
}

# Link port stacks
# The two macros of a link port stand one above the other at the core edge, pins toward the
# centre. The upper one steps up by whole grid steps, which leaves a gap under a micron.
set stack_step [expr {$grid_step * int(ceil(double($macro_height) / $grid_step))}]
set stack_low [expr {$grid_step * round(($core_height - $stack_step - $macro_height) / 2.0 / $grid_step)}]
set stack_high [expr {$stack_low + $stack_step}]
set east_x [expr {$core_width - $macro_width}]
place_sram u_io.u_buffer.u_sram_low.u_macro 0 $stack_low MY
place_sram u_io.u_buffer.u_sram_high.u_macro 0 $stack_high MY
place_sram u_up.u_buffer.u_sram_low.u_macro $east_x $stack_low R0
place_sram u_up.u_buffer.u_sram_high.u_macro $east_x $stack_high R0

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "floorplan: macro [$inst getName] is not placed"
    }
    incr placed
  }
}
puts "floorplan: $placed macros placed, channels [microns $channel] um, middle [microns $middle] um"

# Rows are cut around the macros and their halos before any cell is fixed in them, because
# tapcell leaves rows whole where fixed cells stand when it cuts them itself.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# SOFT BLOCKAGES
# The mouth of each channel is kept free in global placement, because every wire of the
# channel turns there. A strip along each pin edge is kept free for the hold buffers that
# the macro inputs need; repair can still legalize cells into both.
set mouth_inside [sites 4.32]
set mouth_outside [sites 2.16]
foreach {left right y} $channels {
  set x1 [expr {$core_left + $left + $halo}]
  set x2 [expr {$core_left + $right - $halo}]
  if {$y == 0} {
    set y1 [expr {$core_bottom + $macro_height - $mouth_inside}]
    set y2 [expr {$core_bottom + $macro_height + $mouth_outside}]
  } else {
    set y1 [expr {$core_bottom + $y - $mouth_outside}]
    set y2 [expr {$core_bottom + $y + $mouth_inside}]
  }
  create_blockage -soft -region [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

set strip [sites 1.62]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
  } else {
    set x1 [expr {[$box xMin] - $halo - $strip}]
  }
  set x2 [expr {$x1 + $strip}]
  create_blockage -soft -region [list [microns $x1] [microns [$box yMin]] [microns $x2] [microns [$box yMax]]]
}

# PIN ORDER
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc cpu_inputs {port} {
  concat ${port}_req_in_valid [bus ${port}_req_in_data 128] ${port}_req_in_ready \
    ${port}_rsp_in_valid [bus ${port}_rsp_in_data 128] [bus ${port}_rsp_in_tag 8] \
    ${port}_rsp_in_err ${port}_rsp_in_ready
}

proc cpu_outputs {port} {
  concat ${port}_req_out_valid [bus ${port}_req_out_data 128] ${port}_req_out_ready \
    ${port}_rsp_out_valid [bus ${port}_rsp_out_data 128] ${port}_rsp_out_err ${port}_rsp_out_ready
}

proc link_pins {port} {
  concat ${port}_in_valid [bus ${port}_in_vc 2] [bus ${port}_in_flit 128] [bus ${port}_in_tag 8] \
    ${port}_in_err [bus ${port}_in_credit 3] ${port}_in_live \
    ${port}_out_valid [bus ${port}_out_vc 2] [bus ${port}_out_flit 128] [bus ${port}_out_tag 8] \
    ${port}_out_err [bus ${port}_out_credit 3] ${port}_out_live
}

set control_pins [concat [bus scan_in 8] scan_en core_rst_n core_clk reg_clk reg_rst_n \
  reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] [bus scan_out 8]]

# North and south pins run west to east, one group centred over each port's macros and
# the control group over the middle. A CPU port's inputs sit over its input buffer.
set north_south_pitch 0.128
set west_span [expr {$corner + $reorder_high + $macro_width}]
set west_centre [expr {double($core_left) / $dbu + $west_span / 2.0 / $dbu}]
set east_centre [expr {double($core_right) / $dbu - $west_span / 2.0 / $dbu}]
set middle_centre [expr {double($core_left + $core_right) / 2.0 / $dbu}]

foreach {side west_port east_port} {N cpu0 cpu1 S cpu2 cpu3} {
  set west_pins [concat [cpu_inputs $west_port] [cpu_outputs $west_port]]
  set east_pins [concat [cpu_outputs $east_port] [cpu_inputs $east_port]]
  foreach {pins centre} [list $west_pins $west_centre $east_pins $east_centre] {
    set start [expr {$centre - ([llength $pins] - 1) * $north_south_pitch / 2.0}]
    place_pin_row $side $pins $start $north_south_pitch {M5 M7}
  }
}
set start [expr {$middle_centre - ([llength $control_pins] - 1) * $north_south_pitch / 2.0}]
place_pin_row N $control_pins $start $north_south_pitch {M5 M7}

# West and east pins run north to south. Pass-through bits 0 to 143 sit at the north end of
# both edges and bits 144 to 287 at the south end, at equal heights on both sides.
set west_east_pitch 0.144
set pass_north [expr {double($core_top) / $dbu - 0.54}]
set pass_south [expr {double($core_bottom) / $dbu + 0.54 + 143 * $west_east_pitch}]
set link_pins_start [expr {double($core_bottom + $core_top) / 2.0 / $dbu + 286 * $west_east_pitch / 2.0}]
foreach {side pass link} {W pt_in io E pt_out up} {
  place_pin_row $side [lrange [bus $pass 288] 0 143] $pass_north -$west_east_pitch {M4 M6}
  place_pin_row $side [lrange [bus $pass 288] 144 end] $pass_south -$west_east_pitch {M4 M6}
  place_pin_row $side [link_pins $link] $link_pins_start -$west_east_pitch {M4 M6}
}

# PASS-THROUGH STAGES
# Each 144-bit half crosses the block over its macro row, with stage 1 in the west corner
# beside its pins and stage 2 in the east corner. The placer would pull stage 1 east along
# its wire to stage 2, and region fences made it diverge, so the flops are placed here at the
# height of their pins and stay fixed through global placement.
proc pass_through_flop {bus bit} {
  set net [[find_pin "$bus\[$bit\]"] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == ($bus eq "pt_in")} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "floorplan: no flop found behind $bus\[$bit\]"
}

set rows [dict create]
foreach row [$block getRows] {
  dict set rows [expr {([[$row getBBox] yMin] - $core_bottom) / $row_height}] $row
}
set corner_inset [sites 0.54]
set slots [dict create]
foreach {bus side} {pt_in west pt_out east} {
  for {set bit 0} {$bit < 288} {incr bit} {
    set flop [pass_through_flop $bus $bit]
    set box [lindex [[lindex [[find_pin "$bus\[$bit\]"] getBPins] 0] getBoxes] 0]
    set index [expr {(([$box yMin] + [$box yMax]) / 2 - $core_bottom) / $row_height}]
    set row [dict get $rows $index]
    set slot [expr {[dict exists $slots $side $index] ? [dict get $slots $side $index] : 0}]
    dict set slots $side $index [expr {$slot + 1}]
    set width [[$flop getMaster] getWidth]
    if {$side eq "west"} {
      set x [expr {$core_left + $corner_inset + $slot * $width}]
    } else {
      set x [expr {$core_right - $corner_inset - ($slot + 1) * $width}]
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
  }
}

# The power grid frees M6 tracks for the bus across the macro rows at the pins' heights.
set pass_through_bands [list \
  [list [expr {$pass_north - 143 * $west_east_pitch}] $pass_north] \
  [list [expr {$pass_south - 143 * $west_east_pitch}] $pass_south]]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] is not placed"
  }
}
