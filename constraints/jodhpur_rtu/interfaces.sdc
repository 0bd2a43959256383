# the timing views are written without a driving cell, which their arcs would otherwise count
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# slew
# the partitions' and memories' views set no slew limit on their pins, so the cells' 320 ps bounds every pin,
# for repair and for sign-off; 878 ps reached a partition input with its driver within the limit (run top-eco-3)
set_max_transition 320 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the cache SRAMs have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

proc external_delay {direction outside period share ports} {
  set_${direction}_delay {*}$outside -max [expr {$share * $period}] $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# ray input
external_delay input $core_outside $core_period 0.45 [get_ports {ray_valid ray_data[*]}]
external_delay output $core_outside $core_period 0.45 [get_ports ray_ready]

# hit update
external_delay input $core_outside $core_period 0.50 [get_ports {hit_valid hit_data[*]}]
external_delay output $core_outside $core_period 0.50 [get_ports hit_ready]

# leaf output
external_delay input $core_outside $core_period 0.40 [get_ports leaf_ready]
external_delay output $core_outside $core_period 0.40 [get_ports {leaf_valid leaf_data[*]}]

# axi read
set axi_inputs [get_ports {axi_arready axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready}]
external_delay input $fabric_outside $fabric_period 0.35 $axi_inputs
external_delay output $fabric_outside $fabric_period 0.35 $axi_outputs

# scan
# chains 0 to 18 run on the core clock and chain 19 on the fabric clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in scan_in[$chain]
  lappend core_scan_out scan_out[$chain]
}
external_delay input $core_outside $core_period $scan_share [get_ports $core_scan_in]
external_delay output $core_outside $core_period $scan_share [get_ports $core_scan_out]
external_delay input $fabric_outside $fabric_period $scan_share [get_ports {scan_in[19]}]
external_delay output $fabric_outside $fabric_period $scan_share [get_ports {scan_out[19]}]

# both sign-off modes hold the scan controls constant, so the flow gives them the whole period to spread their trees
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside 0 $scan_controls
set_input_delay {*}$fabric_outside 0 -add_delay $scan_controls
if {![info exists ::SIGNOFF_MODE]} {
  # each control is timed from the clock of the flops it reaches; counted from the core tree's mean arrival,
  # the one-period bound of the crossings below would charge the fabric flops the core clock's latency
  set_false_path -from [get_clocks core_clk] -through $scan_controls -to [get_clocks fabric_clk]
  set_false_path -from [get_clocks fabric_clk] -through $scan_controls -to [get_clocks core_clk]
}

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]

# a reset pin is asynchronous and reaches only its synchroniser (or the scan bypass), so it is bounded to one period of its own clock instead of a budget
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# same bound for the fabric reset
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# clock-domain crossings
# the fill FIFOs and the reset handshake cross through two-flop synchronisers, and a bound of one launching period
# keeps the bits of a Gray pointer within one code of each other, while hold has no meaning between asynchronous clocks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# same for the return direction, bounded by one fabric period
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
