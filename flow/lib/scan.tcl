# SCAN FLOP SWAP
# The scan twin has two more pins than the plain flop, so odb refuses swapMaster. Each flop is
# therefore replaced by a new instance of the same name on the same nets, with SE on scan_en.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend left "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin, for example [lindex $left 0]"
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# CLOCK OF A FLOP
# The clock pin is traced back through clock gates and buffers to a top-level port.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found for [$inst getName]"
}

# CHAIN ORDER
# Flops of one group are split into two columns of equal count, which are walked in bands of
# four rows: down the west column and back up the east one, so that both ends of a chain lie
# at the north edge, where the scan pins are.
proc scan_column_order {flops band} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach column [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {down up} {
    set bands [dict create]
    foreach flop $column {
      dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# SECOND STAGE
# The flop that a flop's output reaches through at most two gates, such as the inverter after
# QN or the gate of a synchronous reset.
proc scan_next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach hop {0 1 2} {
    set flops {}
    set gates {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend flops $load
        }
      } else {
        lappend gates $load
      }
    }
    if {[llength $flops] == 1} {
      return [lindex $flops 0]
    }
    if {[llength $flops] || [llength $gates] != 1} {
      break
    }
    foreach iterm [[lindex $gates 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "scan: [$inst getName] has no single second stage"
}

# DEAD TIE-OFFS
# The RTL ties scan_out low through a buffer and a tie cell. Once the port moves to the last
# flop of its chain, the cells that drive nothing else are removed with their nets.
proc scan_remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead_net $input
    }
  }
}

# CHAIN STITCHING
proc stitch_scan_chains {} {
  global scan_chains scan_register_chain scan_chain_file synchroniser_first_stage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {4.0 * $row_height / $dbu}]

  # Flops by clock
  set core_flops {}
  set register_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    switch [scan_clock_port $inst] {
      core_clk { lappend core_flops $flop }
      reg_clk  { lappend register_flops $flop }
      default  { error "scan: [$inst getName] is clocked by neither core_clk nor reg_clk" }
    }
  }

  # Chains
  # The core flops are cut into strips of equal count from west to east, one for each chain
  # other than the register chain.
  set core_chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_register_chain} {
      lappend core_chains $chain
    }
  }
  set sorted [lsort -real -index 1 $core_flops]
  set count [llength $sorted]
  set strips [llength $core_chains]
  set chains [dict create $scan_register_chain [scan_column_order $register_flops $band]]
  foreach chain $core_chains {
    set index [lsearch $core_chains $chain]
    set first [expr {$index * $count / $strips}]
    set last [expr {($index + 1) * $count / $strips - 1}]
    dict set chains $chain [scan_column_order [lrange $sorted $first $last] $band]
  }

  # Synchroniser pairs
  # A synchroniser's first stage may feed only its second stage, so the second stage is moved
  # right behind it in the chain. That also keeps a first stage from ending a chain.
  dict for {chain order} $chains {
    foreach flop $order {
      set first [lindex $flop 0]
      if {![string match $synchroniser_first_stage [$first getName]]} {
        continue
      }
      set second [scan_next_flop $first]
      dict for {other list} $chains {
        set index [lsearch -exact -index 0 $list $second]
        if {$index >= 0} {
          set moved [lindex $list $index]
          dict set chains $other [lreplace $list $index $index]
        }
      }
      set list [dict get $chains $chain]
      set index [lsearch -exact -index 0 $list $first]
      dict set chains $chain [linsert $list [expr {$index + 1}] $moved]
    }
  }

  # Connections
  file mkdir [file dirname $scan_chain_file]
  set handle [open $scan_chain_file w]
  dict for {chain order} [lsort -stride 2 -integer -index 0 $chains] {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set clock [expr {$chain == $scan_register_chain ? "reg_clk" : "core_clk"}]
    puts $handle "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"

    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    foreach flop $order {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $handle [string map {\\ ""} [$inst getName]]
    }

    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL"} {
      scan_remove_dead_net $old
    }
  }
  close $handle

  # Checks
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "scan: [$inst getName]/$pin is not connected"
      }
    }
  }
  puts "scan: [dict size $chains] chains, [llength $core_flops] core_clk and [llength $register_flops] reg_clk flops, order in $scan_chain_file"
}
