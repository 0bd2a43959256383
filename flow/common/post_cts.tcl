source $::env(COMMON_FLOW)/macro_clocks.tcl
source $::env(COMMON_FLOW)/hold_fix.tcl
macro_clocks_early

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {[info exists ::env(CLOCK_GATE_TOLERANCE)]} {
  source $::env(COMMON_FLOW)/clock_balance.tcl
  balance_clock_gates $::env(HOLD_BUF_CELL) $::env(CLOCK_GATE_TOLERANCE) 8
}

repair_timing_helper
hold_fix 6 $::env(HOLD_BUF_CELL)
detailed_placement
check_placement -verbose
