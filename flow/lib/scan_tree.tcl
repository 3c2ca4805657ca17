# CHAIN ORDER ON THE TREE
# Stitched by location before the tree, neighbours in a chain often hang on different leaves,
# and a link whose capture clock comes late needs hold buffers: run 5's tree stage inserted
# 10,021, while every placed scan path had about 14 ps of hold slack with ideal clocks. Once
# the tree is built, each chain keeps its flops but takes them leaf by leaf: the leaves in the
# order of their flops' mean position in the chain, the flops of a leaf in chain order, and a
# synchroniser's second stage still right behind its first.

# Scan inputs reached from a net through buffers, and the nets passed.
proc scan_reached {net} {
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
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $flops $nets]
}

proc restitch_scan_chains_by_leaf {chain_file} {
  global scan_chains scan_register_chain synchroniser_first_stage
  set block [ord::get_db_block]
  set handle [open $chain_file w]
  set links 0
  set removed 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]

    # Present order, traced from scan_in to scan_out.
    set order {}
    set old_nets {}
    set net [$input getNet]
    set head_net ""
    while 1 {
      lassign [scan_reached $net] flops nets
      foreach visited [lrange $nets 1 end] {
        lappend old_nets [$visited getName]
      }
      if {![llength $flops] && [lsearch -exact $nets [$output getNet]] >= 0} {
        break
      }
      if {[llength $flops] != 1} {
        error "scan: chain $chain reaches [llength $flops] scan inputs after [llength $order] flops"
      }
      set flop [lindex $flops 0]
      if {$head_net eq ""} {
        set head_net [[$flop findITerm SI] getNet]
      }
      lappend order $flop
      set net [[$flop findITerm QN] getNet]
    }
    set old_last [lindex $order end]

    # The pin that carries the last flop's output towards scan_out: the input of the first
    # buffer on that way, or the port itself.
    set tail ""
    set net [$output getNet]
    while {$tail eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "scan: scan_out\[$chain\] has no driver"
      }
      set inst [$driver getInst]
      if {$inst eq $old_last} {
        set tail $output
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set pin [$inst findITerm A]
        if {[$pin getNet] eq [[$old_last findITerm QN] getNet]} {
          set tail $pin
        } else {
          set net [$pin getNet]
        }
      } else {
        error "scan: scan_out\[$chain\] is driven by [$inst getName], not by its chain"
      }
    }

    # Units: a synchroniser's first stage with its second, every other flop alone.
    set units {}
    set index 0
    set count [llength $order]
    while {$index < $count} {
      set flop [lindex $order $index]
      if {[string match $synchroniser_first_stage [$flop getName]]} {
        lappend units [list $index [lrange $order $index [expr {$index + 1}]]]
        incr index 2
      } else {
        lappend units [list $index [list $flop]]
        incr index
      }
    }

    # Leaves, in the order of their flops' mean position.
    set leaves [dict create]
    foreach unit $units {
      set leaf [[[lindex $unit 1 0] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $unit
    }
    set keyed {}
    dict for {leaf members} $leaves {
      set sum 0
      foreach unit $members {
        incr sum [lindex $unit 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set new_order {}
    foreach item [lsort -real -index 0 $keyed] {
      foreach unit [lindex $item 1] {
        lappend new_order {*}[lindex $unit 1]
      }
    }
    if {[llength $new_order] != $count} {
      error "scan: chain $chain has [llength $new_order] flops after reordering, $count before"
    }

    # Connections
    set previous $head_net
    foreach flop $new_order {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $previous} {
        $pin disconnect
        $pin connect $previous
        incr links
      }
      set previous [[$flop findITerm QN] getNet]
    }
    if {[$tail getNet] ne $previous} {
      $tail disconnect
      $tail connect $previous
    }

    # Buffers that now drive nothing go with their nets.
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
      if {!$loaded && ![llength [$net getBTerms]]} {
        scan_remove_dead_net $net
        incr removed
      }
    }

    set clock [expr {$chain == $scan_register_chain ? "reg_clk" : "core_clk"}]
    puts $handle "chain $chain $clock $count scan_in\[$chain\] scan_out\[$chain\]"
    foreach flop $new_order {
      puts $handle [string map {\\ ""} [$flop getName]]
    }
  }
  close $handle
  puts "scan: chains taken leaf by leaf, $links scan inputs moved, $removed dead nets removed, order in $chain_file"
}
