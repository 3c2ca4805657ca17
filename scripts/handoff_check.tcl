source flow/umbrail_xbar/setup.tcl
source flow/lib/common.tcl
source flow/lib/repair_vt.tcl

set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set view $handoff_dir/$design

# MODE
# One session reads one mode's SDC: func checks every view, shift only its own SDC.
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}
switch $mode {
  func {
    set mode_sdc $view.sdc
    set scan_case 0
  }
  shift {
    set mode_sdc ${view}_shift.sdc
    set scan_case 1
  }
  default {
    puts "handoff_check: FAIL, unknown mode $mode"
    exit 1
  }
}
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# NETLIST AND SDC
# The hand-off SDC is read in a plain OpenSTA session with the netlist and the kit's slow
# Liberty, so that it can need nothing from the flow or the sign-off tool.
suppress_msg 1212                       ;# the kit's timing groups on output pins, as in the flow
foreach file [concat [liberty_files SS [concat $vt_list $repair_vt]] [list $macro_lib]] {
  read_liberty $file
}
read_verilog $view.v
link_design $design

sta::redirect_string_begin
set status [catch {read_sdc $mode_sdc} error]
set messages [string trim [sta::redirect_string_end]]
if {$status} {
  puts "handoff_check: FAIL, [file tail $mode_sdc] stops: $error"
  exit 1
}
foreach line [split $messages "\n"] {
  if {[regexp {Warning|Error} $line]} {
    fail "sdc: $line"
  }
}
set cases [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports scan_en\]\s*$} [read_text $mode_sdc]]
if {[llength $cases] != 2 || [lindex $cases 1] ne $scan_case} {
  fail "sdc: [file tail $mode_sdc] does not hold scan_en at $scan_case alone"
}
report_clock_properties
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clocks ne {core_clk reg_clk}} {
  fail "sdc: clocks are $clocks, not core_clk and reg_clk"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    fail "sdc: [get_name $clock] is not propagated"
  }
}
set ports [llength [get_ports *]]
puts "handoff_check: $ports ports in the netlist"

proc finish {} {
  global failures
  if {[llength $failures]} {
    foreach failure $failures {
      puts "handoff_check: $failure"
    }
    puts "handoff_check: FAIL, [llength $failures] problems"
    exit 1
  }
  puts "handoff_check: PASS"
  exit 0
}
if {$mode ne "func"} {
  finish
}

# SCAN CHAINS
# Each chain's header names its clock, flop count and ports, and the flops follow in shift
# order. Every flop of the netlist, scan or not, is on one chain, and every name on a chain is
# one of them.
set flops [dict create]
foreach cell [get_cells *] {
  if {[regexp {^(ASYNC_)?DFF|^SDF} [get_name [get_lib_cells -of_objects $cell]]]} {
    dict set flops [get_full_name $cell] 0
  }
}
set chain -1
set listed 0
set expected {}
foreach line [split [string trimright [read_text $view.scan_chains.txt] "\n"] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock count input output]} {
    if {$chain >= 0 && $listed != [lindex $expected 0]} {
      fail "chains: chain $chain lists $listed flops, its header [lindex $expected 0]"
    }
    if {$index != $chain + 1} {
      fail "chains: chain $index follows chain $chain"
    }
    foreach port [list $input $output] {
      if {[get_ports -quiet $port] eq ""} {
        fail "chains: chain $index names $port, which is not a port"
      }
    }
    if {[get_clocks -quiet $clock] eq ""} {
      fail "chains: chain $index names clock $clock, which the SDC lacks"
    }
    set chain $index
    set listed 0
    set expected [list $count]
  } elseif {$chain >= 0 && [regexp {^\S+$} $line]} {
    incr listed
    if {![dict exists $flops $line]} {
      fail "chains: $line on chain $chain is not a flop of the netlist"
    } elseif {[dict get $flops $line]} {
      fail "chains: $line is listed twice"
    } else {
      dict set flops $line 1
    }
  } else {
    fail "chains: unparsed line '$line'"
  }
}
if {$chain < 0} {
  fail "chains: no chain in [file tail $view.scan_chains.txt]"
} elseif {$listed != [lindex $expected 0]} {
  fail "chains: chain $chain lists $listed flops, its header [lindex $expected 0]"
}
set unlisted [llength [lmap {name on} $flops { expr {$on ? [continue] : $name} }]]
puts "handoff_check: [expr {$chain + 1}] chains hold [expr {[dict size $flops] - $unlisted}] of [dict size $flops] flops"
if {$unlisted} {
  fail "chains: $unlisted flops of the netlist are on no chain"
}

# LEF
# The abstract has every port as a pin, the supplies too, and obstructions.
set lef [read_text $view.lef]
set pins [regexp -all -line {^\s*PIN\s} $lef]
set obstructions [regexp -all -line {^\s*OBS\s*$} $lef]
puts "handoff_check: LEF has $pins pins and $obstructions OBS sections"
if {$pins != $ports + 2} {
  fail "lef: $pins pins for $ports ports and two supplies"
}
if {!$obstructions} {
  fail "lef: no obstructions"
}

# TIMING MODELS
# The mean of the first table entry of each kind of arc. Both models must have the same arcs,
# and the slow one the longer clock-to-output and clock tree paths.
proc arc_means {path} {
  set text [read_text $path]
  set means {}
  foreach {kind table} {rising_edge cell_rise setup_rising rise_constraint hold_rising rise_constraint
                        max_clock_tree_path cell_rise} {
    set pattern {timing_type : KIND;\s*TABLE\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?(?:index_2\([^)]*\);\s*)?values\("(-?[0-9.]+)}
    set values [regexp -all -inline [string map [list KIND $kind TABLE $table] $pattern] $text]
    set numbers [lmap {match value} $values { set value }]
    if {![llength $numbers]} {
      fail "lib: no $kind arcs in [file tail $path]"
      continue
    }
    dict set means $kind [list [llength $numbers] [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]]
  }
  return $means
}

# Each model is read back, and its cell has exactly the netlist's ports as pins.
foreach tag {SS FF} {
  sta::redirect_string_begin
  read_liberty ${view}_$tag.lib
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    fail "lib: ${design}_$tag.lib: [lindex [split $messages "\n"] 0]"
  }
  set cell [get_lib_cells -quiet ${design}_$tag/$design]
  if {$cell eq ""} {
    fail "lib: ${design}_$tag.lib has no cell $design"
    continue
  }
  set names [lmap pin [get_lib_pins -quiet ${design}_$tag/$design/*] { get_name $pin }]
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  set model_pins [llength [lmap name $names { expr {[dict exists $buses $name] ? [continue] : $name} }]]
  puts "handoff_check: ${design}_$tag.lib has $model_pins pins"
  if {$model_pins != $ports} {
    fail "lib: ${design}_$tag.lib has $model_pins pins for $ports ports"
  }
}

set slow [arc_means ${view}_SS.lib]
set fast [arc_means ${view}_FF.lib]
dict for {kind figures} $slow {
  if {![dict exists $fast $kind]} {
    continue
  }
  lassign $figures slow_count slow_mean
  lassign [dict get $fast $kind] fast_count fast_mean
  puts [format "handoff_check: %-20s %5d arcs, mean %8.2f ps at SS, %8.2f ps at FF" $kind $slow_count $slow_mean $fast_mean]
  if {$slow_count != $fast_count} {
    fail "lib: $slow_count $kind arcs at SS and $fast_count at FF"
  }
  if {$kind in {rising_edge max_clock_tree_path} && $slow_mean <= $fast_mean} {
    fail "lib: $kind is not slower at SS than at FF"
  }
}

# SPEF
foreach tag {SS FF} {
  set handle [open ${view}_$tag.spef]
  set header [read $handle 4096]
  close $handle
  if {![regexp -line "^\\*DESIGN \"?$design\"?" $header]} {
    fail "spef: ${design}_$tag.spef does not describe $design"
  }
}

finish
