# The flow sets this to 1 once the clock tree is built and then sources the file again.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCK
create_clock -name clk -period 943 [get_ports clk]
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

# TEST MODE
if {!([info exists ::env(FRU_SCAN_ENABLE_FREE)] && $::env(FRU_SCAN_ENABLE_FREE))} {
  # Scan enable is held low, so this mode times capture only and shift is timed in its own mode.
  # The layout flow sets FRU_SCAN_ENABLE_FREE to leave it free, so that hold is also repaired on shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ROUTER PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set router_inputs [get_ports {in?_valid in?_flit[*] out?_credit}]
set_input_delay {*}$outside -max 350 $router_inputs
set_input_delay {*}$outside -min 0 $router_inputs

set router_outputs [get_ports {out?_valid out?_flit[*] in?_credit}]
set_output_delay {*}$outside -max 380 $router_outputs
set_output_delay {*}$outside -min 0 $router_outputs

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 350 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 380 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
