source flow/umbrail_xbar/setup.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# DATABASES
# The placed database is the one under test. Utilization is taken from the floorplan database
# beside it, before placement adds buffers.
set placed_path $build_dir/3_1_gplace.odb
if {[info exists ::env(CHECK_PLACED_DB)]} {
  set placed_path $::env(CHECK_PLACED_DB)
}
set floorplan_path [file join [file dirname $placed_path] 2_floorplan.odb]
foreach path [list $placed_path $floorplan_path] {
  if {![file exists $path]} {
    puts "check_floorplan: FAIL, $path is missing"
    exit 1
  }
}

proc checks {} {
  global placed_path floorplan_path dbu core_utilization core_aspect_ratio macro_master
  global signal_layers clock_layers power_layers scan_chains

  read_db $placed_path
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # OUTLINE AND UTILIZATION
  set aspect [expr {double($core_height) / $core_width}]
  if {abs($aspect / $core_aspect_ratio - 1.0) > 0.01} {
    fail "outline: core height over width is [format %.4f $aspect], not [format %.4f $core_aspect_ratio]"
  }

  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_path
  set floorplan_block [[$floorplan getChip] getBlock]
  set floorplan_core [$floorplan_block getCoreArea]
  set used 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$floorplan_core xMax] - [$floorplan_core xMin]) * ([$floorplan_core yMax] - [$floorplan_core yMin])}]
  set utilization [expr {100.0 * $used / $core_area}]
  puts [format "check_floorplan: core %s x %s um, utilization at the floorplan %.2f%%" \
    [microns $core_width] [microns $core_height] $utilization]
  if {abs($utilization - $core_utilization) > 1.0} {
    fail [format "utilization: %.2f%% at the floorplan, not %d%% within a point" $utilization $core_utilization]
  }
  if {[$floorplan_core xMax] != [$core xMax] || [$floorplan_core yMax] != [$core yMax]} {
    fail "outline: the placed core differs from the floorplan's"
  }

  # MACROS
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] getName] ne $macro_master} {
      fail "macros: [$inst getName] is a [[$inst getMaster] getName]"
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macros: [$inst getName] is not fixed"
    }
    set path [string map {\\ {} / .} [$inst getName]]
    if {[regexp {^g_cpu\[([0-3])\]\.u_port\.u_buffer\.u_sram_(low|high)\.u_macro$} $path -> index half]} {
      dict set macros cpu$index input $half $inst
    } elseif {[regexp {^g_cpu\[([0-3])\]\.u_port\.u_reorder\.g_sram\[([01])\]\.u_sram\.u_macro$} $path -> index half]} {
      dict set macros cpu$index reorder [lindex {low high} $half] $inst
    } elseif {[regexp {^u_(io|up)\.u_buffer\.u_sram_(low|high)\.u_macro$} $path -> port half]} {
      dict set macros $port input $half $inst
    } else {
      fail "macros: $path belongs to no port buffer"
    }
  }
  set count 0
  dict for {port buffers} $macros {
    dict for {buffer halves} $buffers {
      incr count [dict size $halves]
    }
  }
  if {$count != 20} {
    fail "macros: $count of 20 placed"
  }

  # Every macro stands upright (R0 has its pins on the west edge, MY on the east edge). A CPU
  # port's buffers are facing pairs in its band, flush with the north or south core edge; the
  # link ports' macros stand flush with the west or east edge, pins toward the centre.
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  dict for {port buffers} $macros {
    dict for {buffer halves} $buffers {
      if {[dict size $halves] != 2} {
        fail "macros: $port $buffer has [dict size $halves] macros"
        continue
      }
      set low [dict get $halves low]
      set high [dict get $halves high]
      foreach inst [list $low $high] {
        if {[$inst getOrient] ni {R0 MY}} {
          fail "orientation: [$inst getName] is [$inst getOrient], not upright"
        }
      }
      set low_box [$low getBBox]
      set high_box [$high getBBox]
      switch -glob $port {
        cpu* {
          set west [expr {[$low_box xMin] < [$high_box xMin] ? $low : $high}]
          set east [expr {$west eq $low ? $high : $low}]
          if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            fail "orientation: $port $buffer macros do not face each other ([$west getOrient] west, [$east getOrient] east)"
          }
          if {[$low_box yMin] != [$high_box yMin]} {
            fail "macros: $port $buffer macros stand in different rows"
          }
          if {$port in {cpu0 cpu1}} {
            set gap [expr {[$core yMax] - [$low_box yMax]}]
          } else {
            set gap [expr {[$low_box yMin] - [$core yMin]}]
          }
          if {$gap < 0 || $gap >= $row_height} {
            fail "macros: $port $buffer is not flush with its core edge ([microns $gap] um)"
          }
          set west_half [expr {[$low_box xMax] <= $centre_x}]
          if {$west_half != ($port in {cpu0 cpu2})} {
            fail "macros: $port $buffer lies in the wrong half"
          }
        }
        io {
          foreach inst [list $low $high] {
            if {[$inst getOrient] ne "MY" || [[$inst getBBox] xMin] != [$core xMin]} {
              fail "macros: [$inst getName] is not at the west edge with its pins east"
            }
          }
        }
        up {
          foreach inst [list $low $high] {
            set gap [expr {[$core xMax] - [[$inst getBBox] xMax]}]
            if {[$inst getOrient] ne "R0" || $gap < 0 || $gap >= $site_width} {
              fail "macros: [$inst getName] is not at the east edge with its pins west"
            }
          }
        }
      }
    }
  }

  # KEEP-OUTS
  # Every macro has a halo on each side that no row enters, and a soft blockage along its pin
  # edge. The mouth of each channel between a facing pair carries a soft blockage.
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [$blockage getBBox]
    }
  }
  set rows [$block getRows]
  dict for {port buffers} $macros {
    dict for {buffer halves} $buffers {
      dict for {half inst} $halves {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
          fail "keep-outs: [$inst getName] has no halo on every side"
          continue
        }
        set x1 [expr {[$box xMin] - [$halo xMin]}]
        set y1 [expr {[$box yMin] - [$halo yMin]}]
        set x2 [expr {[$box xMax] + [$halo xMax]}]
        set y2 [expr {[$box yMax] + [$halo yMax]}]
        foreach row $rows {
          set row_box [$row getBBox]
          if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
            fail "keep-outs: row [$row getName] enters the halo of [$inst getName]"
            break
          }
        }
        set pin_x [expr {[$inst getOrient] eq "MY" ? $x2 : $x1}]
        set strip 0
        foreach blockage $soft {
          if {([$blockage xMin] == $pin_x || [$blockage xMax] == $pin_x) &&
              [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
            set strip 1
          }
        }
        if {!$strip} {
          fail "keep-outs: no soft blockage along the pin edge of [$inst getName]"
        }
      }
      if {[string match cpu* $port] && [dict size $halves] == 2} {
        set low_box [[dict get $halves low] getBBox]
        set high_box [[dict get $halves high] getBBox]
        set channel_x1 [expr {min([$low_box xMax], [$high_box xMax])}]
        set channel_x2 [expr {max([$low_box xMin], [$high_box xMin])}]
        if {$port in {cpu0 cpu1}} {
          set mouth_y [$low_box yMin]
        } else {
          set mouth_y [$low_box yMax]
        }
        set covered 0
        foreach blockage $soft {
          if {[$blockage xMin] >= $channel_x1 && [$blockage xMax] <= $channel_x2 &&
              [$blockage yMin] < $mouth_y && [$blockage yMax] > $mouth_y} {
            set covered 1
          }
        }
        if {!$covered} {
          fail "keep-outs: the channel mouth of $port $buffer has no soft blockage"
        }
      }
    }
  }

  # PINS
  # Side and layers by interface. A bus runs in bit order along its edge, neighbouring pins
  # alternate between the side's two layers, and each pass-through half stays at its end.
  set sides {
    N {M5 M7} {cpu0_* cpu1_* reg_* scan_* core_clk reg_clk core_rst_n reg_rst_n}
    S {M5 M7} {cpu2_* cpu3_*}
    W {M4 M6} {io_* pt_in*}
    E {M4 M6} {up_* pt_out*}
  }
  set positions [dict create]
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    set layers {}
    foreach {candidate candidate_layers patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $candidate
          set layers $candidate_layers
        }
      }
    }
    if {$side eq ""} {
      fail "pins: $name belongs to no interface"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
      fail "pins: $name is not placed"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set on_side [dict create N [expr {[$box yMax] == [$die yMax]}] S [expr {[$box yMin] == [$die yMin]}] \
      W [expr {[$box xMin] == [$die xMin]}] E [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $on_side $side]} {
      fail "pins: $name is not on the $side edge"
    }
    if {$layer ni $layers} {
      fail "pins: $name is on $layer, not on [join $layers { or }]"
    }
    if {$side in {N S}} {
      set along [expr {([$box xMin] + [$box xMax]) / 2}]
      set across [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set along [expr {([$box yMin] + [$box yMax]) / 2}]
      set across [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict lappend positions $side [list $along $layer $name]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $along]
    }
  }

  dict for {side pins} $positions {
    set previous ""
    foreach pin [lsort -integer -index 0 $pins] {
      if {$previous ne "" && [lindex $pin 0] - [lindex $previous 0] < 0.3 * $dbu &&
          [lindex $pin 1] eq [lindex $previous 1]} {
        fail "pins: [lindex $previous 2] and [lindex $pin 2] are neighbours on [lindex $pin 1]"
      }
      set previous $pin
    }
  }

  dict for {bus bits} $buses {
    set order {}
    foreach bit [lsort -integer -index 0 $bits] {
      lappend order [lindex $bit 1]
    }
    if {$bus in {pt_in pt_out}} {
      set north_half [lrange $order 0 143]
      set south_half [lrange $order 144 end]
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
      if {[lindex [lsort -integer $north_half] 0] < $middle || [lindex [lsort -integer $south_half] end] > $middle} {
        fail "pins: $bus bits 0 to 143 are not all north of bits 144 to 287"
      }
      set orders [list $north_half $south_half]
    } else {
      set orders [list $order]
    }
    foreach part $orders {
      if {$part ne [lsort -integer -increasing $part] && $part ne [lsort -integer -decreasing $part]} {
        fail "pins: $bus is not in bit order along its edge"
      }
    }
  }
  foreach bit {0 143 144 287} {
    set west [lindex [lsearch -inline -index 0 -integer [dict get $buses pt_in] $bit] 1]
    set east [lindex [lsearch -inline -index 0 -integer [dict get $buses pt_out] $bit] 1]
    if {abs($west - $east) > 0.1 * $dbu} {
      fail "pins: pt_in\[$bit\] and pt_out\[$bit\] are not at one height"
    }
  }

  set north [dict get $positions N]
  set ranges [dict create]
  foreach pin $north {
    regexp {^(cpu0|cpu1)?} [lindex $pin 2] -> group
    if {$group eq ""} {
      set group control
    }
    dict lappend ranges $group [lindex $pin 0]
  }
  set cpu0_east [lindex [lsort -integer [dict get $ranges cpu0]] end]
  set cpu1_west [lindex [lsort -integer [dict get $ranges cpu1]] 0]
  set control [lsort -integer [dict get $ranges control]]
  if {[lindex $control 0] < $cpu0_east || [lindex $control end] > $cpu1_west} {
    fail "pins: clock, reset, register and scan pins are not between CPU0 and CPU1"
  }

  # ROUTING LAYERS
  # Signals and clocks stay on M1 to M7 in the flow's settings and at the pins, and the supply
  # pins are on M9 alone.
  set top_signal 7
  foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
    foreach layer $layers {
      if {![regexp {^M([0-9])$} $layer -> level] || $level < 1 || $level > $top_signal} {
        fail "layers: $name holds $layer, outside M1 to M7"
      }
    }
  }
  if {[lindex $signal_layers end] ne "M7"} {
    fail "layers: signals end on [lindex $signal_layers end], not M7"
  }
  if {$power_layers ne {M8 M9}} {
    fail "layers: power layers are $power_layers, not M8 and M9"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "M9"} {
            fail "layers: supply pin [$bterm getName] has a shape on $layer"
          }
        } elseif {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
          fail "layers: pin [$bterm getName] is on $layer"
        }
      }
    }
  }

  # SCAN CHAINS
  # Each chain runs from scan_in to scan_out through the SI and QN pins of its flops, passing
  # buffers and inverters that repair may have added. Every scan flop lies on one chain.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
      incr scan_flops
    }
  }
  set chained 0
  set visited [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      fail "scan: chain $chain has an unconnected scan_in or scan_out"
      continue
    }
    set net [$input getNet]
    set length 0
    while 1 {
      set found [scan_loads $net]
      set flops [lindex $found 0]
      set ends [lindex $found 1]
      if {[lsearch $ends [$output getNet]] >= 0 && [llength $flops] == 0} {
        break
      }
      if {[llength $flops] != 1} {
        fail "scan: chain $chain reaches [llength $flops] scan inputs after $length flops"
        break
      }
      set flop [lindex $flops 0]
      if {[dict exists $visited $flop]} {
        fail "scan: chain $chain passes [$flop getName] twice"
        break
      }
      dict set visited $flop $chain
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "scan: chain $chain ends at [$flop getName], whose QN has no net"
        break
      }
    }
    puts "check_floorplan: scan chain $chain, $length flops"
    incr chained $length
  }
  if {$chained != $scan_flops} {
    fail "scan: $chained of $scan_flops scan flops lie on a chain"
  }
}

# Loads of a net behind buffers and inverters: the scan inputs found and the nets visited.
proc scan_loads {net} {
  set flops {}
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $nets]
}

if {[catch checks message]} {
  puts "check_floorplan: FAIL, the check stopped: $message"
  exit 1
}
foreach failure $failures {
  puts "check_floorplan: $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
