# CORE CLOCK
# The 850 MHz revision sets core_period to 1176.5 before reading this file.
if {![info exists ::core_period]} {
  set ::core_period 1219.5
}
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 36.6 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# REGISTER CLOCK
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {cpu* reg_* scan_*}]
set_load 8 [get_ports -filter "direction == output" io_*]
set_load 15 [get_ports -filter "direction == output" {up_* pt_*}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macro has only a typical view, so its arcs take 10% instead of 5%, and its
# setup and hold checks 10% more than the Liberty gives (-cell_delay alone leaves the checks as they are).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# CPU PORTS
set cpu_inputs [get_ports -filter "direction == input" cpu*]
set cpu_outputs [get_ports -filter "direction == output" cpu*]
set_input_delay -max [expr {0.40 * $::core_period}] {*}$core_outside $cpu_inputs
set_input_delay -min 0 {*}$core_outside $cpu_inputs
set_output_delay -max [expr {0.40 * $::core_period}] {*}$core_outside $cpu_outputs
set_output_delay -min 0 {*}$core_outside $cpu_outputs

# I/O PORT
set io_inputs [get_ports -filter "direction == input" io_*]
set io_outputs [get_ports -filter "direction == output" io_*]
set_input_delay -max [expr {0.45 * $::core_period}] {*}$core_outside $io_inputs
set_input_delay -min 0 {*}$core_outside $io_inputs
set_output_delay -max [expr {0.45 * $::core_period}] {*}$core_outside $io_outputs
set_output_delay -min 0 {*}$core_outside $io_outputs

# UPLINK AND PASS-THROUGH
set far_inputs [get_ports -filter "direction == input" {up_* pt_*}]
set far_outputs [get_ports -filter "direction == output" {up_* pt_*}]
set_input_delay -max [expr {0.50 * $::core_period}] {*}$core_outside $far_inputs
set_input_delay -min 0 {*}$core_outside $far_inputs
set_output_delay -max [expr {0.50 * $::core_period}] {*}$core_outside $far_outputs
set_output_delay -min 0 {*}$core_outside $far_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay -max 5000 {*}$reg_outside $reg_inputs
set_input_delay -min 0 {*}$reg_outside $reg_inputs
set_output_delay -max 5000 {*}$reg_outside $reg_outputs
set_output_delay -min 0 {*}$reg_outside $reg_outputs

# SCAN PORTS
# Chain 7 holds the reg_clk flops, so its ends are timed against reg_clk.
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -max [expr {0.50 * $::core_period}] {*}$core_outside $scan_core_inputs
set_input_delay -min 0 {*}$core_outside $scan_core_inputs
set_output_delay -max [expr {0.50 * $::core_period}] {*}$core_outside $scan_core_outputs
set_output_delay -min 0 {*}$core_outside $scan_core_outputs
set_input_delay -max 5000 {*}$reg_outside [get_ports {scan_in[7]}]
set_input_delay -min 0 {*}$reg_outside [get_ports {scan_in[7]}]
set_output_delay -max 5000 {*}$reg_outside [get_ports {scan_out[7]}]
set_output_delay -min 0 {*}$reg_outside [get_ports {scan_out[7]}]

# RESETS
# The reset pins get a zero input delay only to start the paths that the bound below covers.
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$reg_outside [get_ports reg_rst_n]
# core_rst_n and reg_rst_n are asynchronous and reach only the reset synchronisers' first stages,
# so they are bounded by one core period in place of a budget.
set_max_delay -ignore_clock_latency $::core_period -from [get_ports {core_rst_n reg_rst_n}]
# A synchroniser's first stage may sample the asynchronous reset pins at any time, so they have no hold check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# REGISTER CLOCK CROSSINGS
# The request crosses into core_clk through a two-flop synchroniser, and the address and write data are
# held until it has been seen, so these paths are bounded by one core period.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge crosses back through a two-flop synchroniser, and the read data are held until it has
# been seen, so these paths take the same bound.
set_max_delay -ignore_clock_latency $::core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
