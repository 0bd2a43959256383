# functional constraints for the timing views, without the input driving cell
source [file join [file dirname [info script]] func.sdc]
set_load 5 [all_outputs]

# slew
set_max_transition 320 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the cache SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
