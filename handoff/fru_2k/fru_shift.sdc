# The flow sets this to 1 once the clock tree is built and then sources the file again.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The window and queue macros have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port keeps its functional share of the period, 37% in and 40% out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.37 * $period}]
set output_budget [expr {0.40 * $period}]

set router_inputs [get_ports {in?_valid in?_flit[*] out?_credit}]
set_input_delay {*}$outside -max $input_budget $router_inputs
set_input_delay {*}$outside -min 0 $router_inputs

set router_outputs [get_ports {out?_valid out?_flit[*] in?_credit}]
set_output_delay {*}$outside -max $output_budget $router_outputs
set_output_delay {*}$outside -min 0 $router_outputs

# RESET AND SCAN
# Scan enable is free in this mode and timed like any input, so that its buffer tree to every
# scan flop and clock gate is timed.
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $output_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
