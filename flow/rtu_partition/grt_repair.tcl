source $::env(COMMON_FLOW)/hold_fix.tcl

# repair on global-route parasitics
# Routed and extracted without repair after the tree, the partition read setup -19.5 ps at SS (125
# endpoints, the lanes' code multiply), hold -9.0 ps at FF (257 scan inputs) and one slew over its limit
# (run partition-route-2), which left them to an ECO on the routed database, whose second detailed route
# costs hours. They are repaired here, before the only detailed route: slew by repair_design, setup by
# repair_timing at a 10 ps margin, and hold by the own pass to a 5 ps target, which puts a buffer only in
# front of the pins short of it (the stock hold repair at a 10 ps margin added 4,595 buffers here, run
# partition-route-1). At 5 ps each, sign-off on the extraction read setup -7.4 ps at SS on register file
# write data and hold -5.3 ps at FF on scan inputs (run partition-route-3): about 12 ps and 10 ps lost
# between the global route and the extraction. A 10 ps hold target put 4,846 buffers, against 2,710 (run
# partition-route-4), on a denser grid on which the route of the repaired nets stopped at either target;
# it is not yet tried on the routed grid, so hold stays at 5 ps.

# Setup is repaired in the functional mode, with scan_en held at 0 as sign-off holds it. Left free, it
# reads -24 ps at SS from scan_en into the register files' read enables (run partition-route-3), a path
# that no sign-off mode has. The constraints are not read again: the port budgets keep the reference
# register that the tree step chose, whose arrival the global route's parasitics move. Read again, they
# chose another register, and OpenSTA keeps the replaced input delays under the old one's pin after
# freeing them (the top's stage crashed in repair_timing on that, run rebuild-3).
# Slew is repaired with scan_en free: held at 0, its tree carries no transition, and run partition-route-3
# left 82 scan enable pins at up to 0.383 ns against 0.32 at SS.
estimate_parasitics -global_routing
log_cmd global_route -start_incremental
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $setup_margin

# Hold is repaired with scan_en free, so that shift paths are seen too. The pass estimates nets from
# placement after each round, which would replace the global route's parasitics, so for its call that
# estimate is left out.
unset_case_analysis [get_ports scan_en]
rename estimate_parasitics grt_estimate_parasitics
proc estimate_parasitics {args} {}
hold_fix 6 $::env(HOLD_BUF_CELL) 60 5.0
rename estimate_parasitics {}
rename grt_estimate_parasitics estimate_parasitics
detailed_placement
check_placement -verbose
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
utl::report "grt repair: [sta::endpoint_violation_count min] hold endpoints fail with scan_en free"
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  utl::report [format "grt repair, %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
utl::report "grt repair: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail with scan_en at 0"

# the route stage reads the guides of the repaired route
write_guides $::env(RESULTS_DIR)/route.guide
