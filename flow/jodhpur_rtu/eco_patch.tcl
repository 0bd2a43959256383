# top ECO patch: clock leaf buffers placed away from their registers
# The tree of the result return's east clock gate (75 registers across 220 um of the strip) left four
# leaf buffers 63 to 114 um from the centre of their registers, and 58 register clock pins read 92 to
# 156 ps of slew at TT against 60 (run top-route-7). A leaf buffer whose registers' centre lies more than
# eco_leaf_reach away is moved there; the stage legalises it and routes its nets again.
set eco_leaf_reach 30.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set leaf 1
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      # the tree's dummy loads drive nothing and go with their buffer
      set output [lsearch -inline -not [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : "NULL"}}] NULL]
      if {$output eq ""} {
        lappend dummies $inst
        continue
      }
      set leaf 0
      break
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || $driver eq "" || [llength $xs] < 2 || ![string match BUF* [[$driver getMaster] getName]]
      || [$driver isFixed]} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$driver getBBox]
  set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2}]
  set off [expr {(abs($dx) + abs($dy)) / double($dbu)}]
  if {$off <= $eco_leaf_reach} {
    continue
  }
  lassign [$driver getLocation] x y
  $driver setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $driver setPlacementStatus PLACED
  foreach dummy $dummies {
    lassign [$dummy getLocation] x y
    $dummy setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $dummy setPlacementStatus PLACED
  }
  incr moved_leaves
  utl::report [format "eco patch: clock leaf buffer %s (%d registers, %d dummy loads on %s) moved %.1f um to their centre" \
    [$driver getName] [llength $xs] [llength $dummies] [$net getName] $off]
}
utl::report "eco patch: $moved_leaves clock leaf buffers moved"

# hold on paths from the partitions
# The stage's own hold pass is replaced by the one of flow/common/block_hold.tcl, which puts its cells on
# the database directly, and is followed by a pass on the endpoints that the partitions' outputs reach,
# to ECO_BLOCK_HOLD_TARGET.
source $::env(COMMON_FLOW)/block_hold.tcl
proc hold_fix {rounds buffer {setup_reserve 60} {target 0.0}} {
  block_hold_rounds eco_hold [hold_fix_candidates] $rounds $buffer $setup_reserve $::env(HOLD_SLACK_MARGIN)
  block_hold_rounds eco_block_hold [block_output_endpoints] $rounds $buffer $setup_reserve $::env(ECO_BLOCK_HOLD_TARGET)
}

# The resizer's hold repair stopped the stage on ODB-1200 after 21 buffers, taking the SN output of a half
# adder (_53963_, HAxp5) for a load of the net on its CON output (run top-eco-5). Hold goes to the passes
# above, which take the stage's hold margin as their target.
rename repair_timing_helper eco_repair_timing_helper
proc repair_timing_helper {args} {
  if {"-hold" in $args} {
    utl::report "eco patch: hold left to the own passes"
    return
  }
  eco_repair_timing_helper {*}$args
}
