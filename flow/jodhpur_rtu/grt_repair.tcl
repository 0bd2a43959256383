source $::env(TOP_FLOW_DIR)/congestion.tcl
source $::env(COMMON_FLOW)/hold_fix.tcl

# repair on global-route parasitics
# The routed clock wires read slower than the placement estimate on M5, and the tree's skew moves with
# them: after the route of run top-route-2, setup was -83.5 ps at SS (16 endpoints) and hold -38.5 ps at
# FF (474 scan inputs). Setup goes to repair_timing and hold to the own pass, which is far quicker on
# this many scan inputs. The pass estimates nets from placement after each round, which would replace
# the global route's parasitics, so for its call that estimate is left out.
# Setup is repaired with scan_en held at 0, as sign-off's functional mode holds it: in the partition its
# free fan-out read -24 ps into register file enables, a path no sign-off mode has (run partition-route-3).
# The port budgets keep the tree step's reference registers (flow/rtu_partition/grt_repair.tcl).
set_case_analysis 0 [get_ports scan_en]
log_cmd global_route -start_incremental
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
rename estimate_parasitics grt_estimate_parasitics
proc estimate_parasitics {args} {}
hold_fix 6 $::env(HOLD_BUF_CELL) 60 5.0
# The own pass takes register data pins only, and left 26 clock gate enables behind the partitions' outputs
# short by up to 21.4 ps at FF (run top-route-8). The endpoints that the partitions' outputs reach get the
# ECO stage's pass and target here too (flow/common/block_hold.tcl).
source $::env(COMMON_FLOW)/block_hold.tcl
block_hold_rounds grt_block_hold [block_output_endpoints] 4 $::env(HOLD_BUF_CELL) 60 $::env(BLOCK_HOLD_TARGET)
rename estimate_parasitics {}
rename grt_estimate_parasitics estimate_parasitics
detailed_placement
check_placement -verbose
# Overflow after the repair is let through and reported, so that the stage keeps its database: the
# route of the repaired nets stopped on congestion with 3,256 cells added here (run top-route-6).
log_cmd global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  utl::report [format "grt repair, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
utl::report "grt repair: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail"

# the route stage reads the guides of the repaired route
write_guides $::env(RESULTS_DIR)/route.guide
