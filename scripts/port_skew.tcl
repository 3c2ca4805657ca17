# WINDOW
# The 850 MHz revision keeps this tree and is signed off with a window of 5% of 1,176.5 ps.
set port_window 58.0

# ARRIVALS
# {clock {pin {corner ps}}}: the arrival of the rising edge at every flop, midway between its
# early and late arrival at each corner. Macros are left out, as in the mean of the port budgets.
proc flop_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
          continue
        }
        dict lappend times [list $clock $corner] [expr {1e12 * [$path arrival]}]
      }
      $paths finish
    }
    dict for {key values} $times {
      lassign $key clock corner
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      dict set arrivals $clock [get_full_name $pin] $corner $middle
    }
  }
  return $arrivals
}

# PORT REGISTERS
# Flops that capture from an input port, and flops that launch to an output port. Paths
# under set_max_delay (the asynchronous reset inputs) are not port paths.
proc port_registers {} {
  set registers {}
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {![dict exists $sources [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_check] && ![$end is_path_delay]} {
      dict set registers [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set registers [get_full_name $pin] 1
  }
  return $registers
}

# CHECK
# The timer searches arrivals only when a slack is asked for.
report_worst_slack -max
report_worst_slack -min
set arrivals [flop_arrivals]
set registers [port_registers]
set failures 0
puts [format "%-8s %-6s %6s %8s %8s %8s %7s %6s %7s  %s" \
  clock corner flops mean_ps min_ps max_ps skew_ps ports port_ps worst_port]
dict for {clock pins} $arrivals {
  set by_corner {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend by_corner $corner $pin $time
    }
  }
  dict for {corner list} $by_corner {
    set times [dict values $list]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $list {
      if {![dict exists $registers $pin]} {
        continue
      }
      incr count
      set offset [expr {$time - $mean}]
      if {abs($offset) >= abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
    }
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %7.1f %6d %+7.1f  %s" $clock $corner \
      [llength $times] $mean $minimum $maximum [expr {$maximum - $minimum}] $count $worst $worst_pin]
    if {abs($worst) > $port_window} {
      incr failures
    }
  }
}

if {![dict size $arrivals]} {
  error "port_skew: no flop has a propagated clock"
}
if {$failures} {
  error "port_skew: FAIL, port registers beyond $port_window ps of the mean arrival at $failures clock and corner pairs"
}
puts "port_skew: PASS, every port register within $port_window ps of the mean arrival"
