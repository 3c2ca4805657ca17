source eco/wires.tcl

# DATABASES
# WIRES_START is the database that was signed off, WIRES_END the revision's.
foreach name {WIRES_START WIRES_END} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "clock_wires: FAIL, $name is not set or its database is missing"
    exit 1
  }
}
proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    puts "clock_wires: FAIL, $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}
set start [load_block $::env(WIRES_START)]
set end [load_block $::env(WIRES_END)]

# CLOCK NETS
# Nets reached from the clock ports through the tree's buffers, inverters and clock gates.
set clock_ports {core_clk reg_clk}
set clock_nets [dict create]
set queue {}
foreach port $clock_ports {
  set bterm [$start findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "clock_wires: FAIL, clock port $port is missing"
    exit 1
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
      continue
    }
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# COMPARISON
set changed {}
foreach name [dict keys $clock_nets] {
  set net [$end findNet $name]
  set before [wire_tokens [[$start findNet $name] getWire]]
  if {$net eq "NULL" || [wire_tokens [$net getWire]] ne $before} {
    lappend changed $name
  }
}
set signal 0
set signal_changed 0
foreach net [$start getNets] {
  if {[$net isSpecial] || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  incr signal
  set other [$end findNet [$net getName]]
  if {$other eq "NULL" || [wire_tokens [$other getWire]] ne [wire_tokens [$net getWire]]} {
    incr signal_changed
  }
}

puts "clock_wires: [dict size $clock_nets] clock nets, [llength $changed] with wires changed"
puts "clock_wires: $signal signal nets of the start, $signal_changed with wires changed or removed"
foreach name $changed {
  puts "clock_wires: changed $name"
}
if {[dict size $clock_nets] < [llength $clock_ports] + 1} {
  puts "clock_wires: FAIL, no clock tree found behind the clock ports"
  exit 1
}
if {[llength $changed]} {
  puts "clock_wires: FAIL"
  exit 1
}
puts "clock_wires: PASS"
