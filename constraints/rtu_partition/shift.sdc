source /opt/signoff/sdc.tcl

# shift clock
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# every scan flop shifts from SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# slew and fanout
# with every net under 64 loads and the register file grid, the repaired global route is clean (run partition-ir-3)
set_max_fanout 64 [current_design]

# port budgets
# the split is the functional one, 60% of the period outside the partition.
set outside [at_mean_arrival core_clk]
set budget [expr {0.60 * $shift_period}]

# scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports
# they still reach the scan flops' data pins and the register file pins, so they keep a budget.
set functional_inputs [get_ports {rst_n root_index[*] ray_write_valid ray_write_data[*] hit_write_valid hit_write_data[*] leaf_credit node_req_credit node_valid node_slot[*] node_error node_word[*]}]
set functional_outputs [get_ports {ray_slot_free hit_credit leaf_valid leaf_data[*] node_req_valid node_req_slot[*] node_req_index[*] node_credit}]
set_input_delay {*}$outside -max $budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
