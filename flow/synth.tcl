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
# Register wires are marked before optimisation, so that each flop is named after its RTL
# register rather than after a port of the module that reads it.
yosys proc
setattr -set rtl_register 1 {t:$*dff*} {%co:+[Q]} {w:*} %i

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -run coarse:check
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
