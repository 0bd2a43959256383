source $::env(COMMON_FLOW)/macro_clocks.tcl
source $::env(COMMON_FLOW)/hold_fix.tcl

# the bank and tag SRAMs read early and need hold on their inputs, like the partition's register files
macro_clocks_early

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Leaf nets of gated branches spanned up to 113 um, and 77 register clock pins read up to 220.6 ps of slew at
# TT against 60 (run top-route-8). Leaves wider than 30 um are cut, and leaf buffers that stand away from
# their registers are moved to them (flow/common/clock_leaves.tcl). The copies stretched the nets that feed
# them, and port registers read up to 70.7 ps from the mean at SS against 55.6 (run top-route-9), so those
# nets are cut too, at 60 um: 49.1 ps at global route (run top-cts-7).
source $::env(COMMON_FLOW)/clock_leaves.tcl
split_wide_clock_leaves 30.0 60.0
global_connect
estimate_parasitics -placement

# The tree builder balances to the clock gates' pins, not to their registers: the routed top's port registers
# spread 96.9 ps against 55.6 at SS on gated branches (run top-eco-3). Early gates get a buffer in front, as
# in the partition's tree step.
source $::env(COMMON_FLOW)/clock_balance.tcl
balance_clock_gates $::env(HOLD_BUF_CELL) $::env(CLOCK_GATE_TOLERANCE) 8

# scan_mode is held at 0 by the constraints, so no repair before this one buffers its fan-out: 78 pins read up to
# 1.018 ns of slew on its net at SS after the route (run top-route-8). Freed here for the design repair.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# Hold is left to the own pass: the resizer's hold repair reached its buffer cap (RSZ-0060) after 8,370
# buffers with 9,626 endpoints short on the routed partition's views (run top-cts-3).
repair_timing_helper -setup
# Scan neighbours on gated branches of the tree differ by up to 125 ps at FF, and each round adds about
# 10 ps. Six rounds left 45 shift paths short by up to 27.5 ps (run top-cts-2). The 5 ps target
# covers the step from placement estimates to the global route.
hold_fix 12 $::env(HOLD_BUF_CELL) 60 5.0
detailed_placement
check_placement -verbose
