source /opt/signoff/sdc.tcl

# core clock
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# drivers and loads
# the timing views are written without a driving cell, which their arcs would otherwise count
if {![info exists ::partition_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# slew and fanout
# with every net under 64 loads and the register file grid, the repaired global route is clean (run partition-ir-3)
set_max_fanout 64 [current_design]

# port budgets
# every partition port is registered on both sides of the boundary, so the top's launching or
# capturing register, its repeaters and the trip across the strip get 60% of the period (667 ps).
# inside, 1111 - 667 - 33 of uncertainty leaves 411 ps from the north edge to the port register.
set outside [at_mean_arrival core_clk]
set budget [expr {0.60 * $core_period}]

# shader side
set shader_inputs [get_ports {root_index[*] ray_write_valid ray_write_data[*] hit_write_valid hit_write_data[*] leaf_credit}]
set shader_outputs [get_ports {ray_slot_free hit_credit leaf_valid leaf_data[*]}]
set_input_delay {*}$outside -max $budget $shader_inputs
set_input_delay {*}$outside -min 0 $shader_inputs
set_output_delay {*}$outside -max $budget $shader_outputs
set_output_delay {*}$outside -min 0 $shader_outputs

# cache side
set cache_inputs [get_ports {node_req_credit node_valid node_slot[*] node_error node_word[*]}]
set cache_outputs [get_ports {node_req_valid node_req_slot[*] node_req_index[*] node_credit}]
set_input_delay {*}$outside -max $budget $cache_inputs
set_input_delay {*}$outside -min 0 $cache_inputs
set_output_delay {*}$outside -max $budget $cache_outputs
set_output_delay {*}$outside -min 0 $cache_outputs

# reset and scan
# scan_en is left free here so that the flow also repairs the shift paths at this period, and
# the sign-off modes hold it by case analysis.
set test_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
