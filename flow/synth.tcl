yosys -import
source flow/umbrail_xbar/setup.tcl
source flow/lib/common.tcl
package require json

# LIBRARIES
set liberty_args {}
foreach file [liberty_files SS] {
  read_liberty -lib $file
  lappend liberty_args -liberty $file
}
read_liberty -lib $macro_lib
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# RTL
set handle [open $design_json]
set rtl_files [dict get [json::json2dict [read $handle]] files]
close $handle
read_slang --top $design --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# REGISTER NAMES
# read_slang makes an unpacked array a memory, and memory_share would later widen it to one word
# named after element 0. Mapping it here gives every element its own flops and name.
yosys proc
memory_map

# GENERIC SYNTHESIS
# The synth script's steps with don't-care bits kept, because opt_dff would otherwise fold a flop
# without reset that only ever loads a constant (a port number in a tag), and the RTL check finds no
# partner for it.
hierarchy -check -top $design
flatten
opt_expr -keepdc
opt_clean
opt -keepdc -nodffe -nosdff
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap
opt -keepdc -fast
check
chformal -remove
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
# Only DFFHQN has a scan twin (SDFH), so DFFHQx4 is barred and inverters follow the flops.
dfflibmap -liberty [lindex [liberty_files SS $flop_vt] end] {*}$dont_use_args
opt -purge

# LOGIC
file mkdir $build_dir/reports
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $abc_delay_target -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND FEEDTHROUGHS
setundef -zero
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf $buffer_cell A Y
opt_clean -purge

# CHECKS AND COUNTS
tee -o $build_dir/reports/1_synth.check.txt check -assert -mapped
tee -o $build_dir/reports/1_synth.stat.txt stat {*}$liberty_args -liberty $macro_lib

write_verilog -noattr -noexpr -nohex -nodec $netlist.part
file rename -force $netlist.part $netlist
