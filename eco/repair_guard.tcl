# REPAIR GUARD
# The resizer stops with RSZ-0074 on a net whose global route does not reach all its pins,
# where it cannot build a tree to rebuffer. On the base rebuilt at 873591a, round 1 met it on
# u_alloc.g_output[0].g_pool[1].g_counter.held_reg/QN (net _000247_, route to 1 of 3 pins) at
# its first move, and the same database with a fresh global route gave the same error. Such
# a net is kept as it is (dont_touch) and the repair runs again from the state that it
# reached, up to 20 times. Each net is named in the log.
rename repair_timing stock_repair_timing

proc repair_timing {args} {
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {stock_repair_timing {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {\[ERROR RSZ-0074\] [^\n]* and net '([^']+)'} $output -> name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "RSZ-0074 names net $name, which the design lacks"
    }
    puts "eco: repair stopped on net $name (RSZ-0074), which is kept as it is"
    $net setDoNotTouch 1
  }
  error "repair stopped 20 times on RSZ-0074"
}
