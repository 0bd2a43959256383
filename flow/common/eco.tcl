source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW)/hold_fix.tcl

proc eco_report {stage} {
  foreach corner $::env(CORNERS) {
    utl::report [format "eco %s, %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::report "eco $stage: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints fail"
}

# master, place and orientation of every cell
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# the pins of every signal net
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc eco_unwire {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The router can stop on a pin without an access point (DRT-1231), also on nets that the change did not
# touch. The wires of those nets are removed and the route is run again.
proc eco_detailed_route {arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    utl::report [format "eco: detailed route %d took %.1f minutes" $attempt [expr {([clock seconds] - $start) / 60.0}]]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    set nets [lsort -unique $nets]
    set count [eco_unwire $nets]
    if {$count == 0} {
      error "eco: DRT-1231 on pins whose nets hold no wires: [join $nets {, }]"
    }
    utl::report "eco: $count nets without pin access unrouted: [join $nets {, }]"
  }
  error "eco: detailed route still stops on pin access after [expr {$attempt - 1}] attempts"
}

# routed database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_SOURCE)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
if {![design_is_routed] || ![grt::have_routes]} {
  error "eco: $::env(ECO_SOURCE) is not a routed database with its route guides"
}

# the level has one extraction, read for every corner
if {![file exists $::env(ECO_SPEF)]} {
  error "eco: no extraction at $::env(ECO_SPEF)"
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}

# the port budgets count from the built tree
# The repair sees the functional mode as sign-off does, so the list starts with the scan-off file:
# with scan_en left free, its routed fan-out to the clock gates read -216 ps at SS on this database,
# a path that sign-off holds by case analysis.
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  log_cmd read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
eco_report before

# repair
remove_fillers
set before [eco_cells]
set pins_before [eco_net_pins]
log_cmd global_route -start_incremental

# functional patch
if {[env_var_exists_and_non_empty ECO_PATCH]} {
  source $::env(ECO_PATCH)
  global_connect
  eco_report patched
}
# slew and capacitance misses left by routing
# A port held at 0 carries no transition, so the design repair sees the ports of ECO_FREE_PORTS free:
# held, the stage found 4 slew misses where sign-off counted 82 scan enable pins over the limit (run
# partition-route-3), and the top's scan_mode net read 1.042 ns at sign-off unbuffered (run top-route-7).
set free_ports [get_ports -quiet [expr {[info exists ::env(ECO_FREE_PORTS)] ? $::env(ECO_FREE_PORTS) : "scan_en"}]]
if {[llength $free_ports] > 0} {
  unset_case_analysis $free_ports
}
repair_design_helper
if {[info exists ::env(ECO_SLEW_THRESHOLD)] && $::env(ECO_SLEW_THRESHOLD) ne ""} {
  source $::env(COMMON_FLOW)/slew_fix.tcl
  slew_fix $::env(ECO_SLEW_THRESHOLD)
}
if {[llength $free_ports] > 0} {
  set_case_analysis 0 $free_ports
}
repair_timing_helper -setup
repair_timing_helper -hold

# hold misses that repair_timing leaves
# hold_fix estimates every net from placement after each round, which would replace the extraction.
# For its call the estimate is left out, and the nets it changes take their wires from the
# incremental global route.
est::set_parasitics_src global_routing
rename estimate_parasitics eco_estimate_parasitics
proc estimate_parasitics {args} {}
hold_fix 6 $::env(HOLD_BUF_CELL)
rename estimate_parasitics {}
rename eco_estimate_parasitics estimate_parasitics
eco_report "repaired, changed nets estimated"

# legalise new and resized cells only
set locked {}
set added_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"
      && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that abuts a routed neighbour sat within M1 spacing of the neighbour's pin vias (151 M1
# spacing violations that no router iteration removed), and the router then found no access point on
# the neighbour's pin once it ripped that net up (DRT-1231, run partition-eco-5). New cells keep a free
# site on each side where the rows allow.
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
set failed 1
if {$padding > 0 && [llength $added_insts] > 0} {
  set padded [get_cells [lmap inst $added_insts {$inst getName}]]
  set_placement_padding -instances $padded -left $padding -right $padding
  set failed [catch {detailed_placement}]
  set_placement_padding -instances $padded -left 0 -right 0
  utl::report "eco: legalisation with $padding free sites beside new cells [expr {$failed ? {failed} : {passed}}]"
}
if {$failed} {
  set failed [catch {detailed_placement}]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Where the free sites near a new cell are too narrow for it, its neighbours are let move too. The
# nets of every cell that moved are routed again below.
if {$failed} {
  log_cmd detailed_placement
}
check_placement -verbose

# route the change: nets whose pins changed, and every net of a cell that moved or was resized
# A flop that gets a hold buffer on one input keeps its clock and scan enable wires. Unrouting every net
# of such a cell took the clock and scan enable nets of 1,011 pins back to the router, which then
# stopped twice on DRT-1231 at scan enable pins (run partition-route-3).
set after [eco_cells]
set pins_after [eco_net_pins]
set nets {}
set added 0
set resized 0
set moved {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $state} {
    if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      incr resized
    }
    lappend moved $name
  }
}
dict for {net terms} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $terms} {
    lappend nets $net
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]
utl::report "eco: $added cells added, $resized resized, [llength $moved] moved or resized, [expr {[dict size $before] + $added - [dict size $after]}] removed"
utl::report "eco: [eco_unwire $nets] of [llength $nets] changed nets unrouted"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routed incrementally, the partition's change left 149 M1 spacing violations through every router
# iteration, and the router then stopped on DRT-1231 at a neighbour's pin in its third iteration, with
# and without a free site beside each new cell (runs partition-eco-5, partition-eco-6). With
# ECO_REROUTE_ALL set, every signal net loses its wires and keeps its guides, so that pin access and
# detailed routing start afresh on the patched placement. A round that changed nothing keeps its wires.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) && [llength $nets] > 0} {
  set all_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend all_nets [$net getName]
    }
  }
  utl::report "eco: [eco_unwire $all_nets] signal nets unrouted for a whole detailed route"
  set nets $all_nets
}

# The router reads the whole block however small the change, so it is skipped when the repair changed
# nothing.
if {[llength $nets] > 0} {
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  eco_detailed_route $route_arguments

  # Rerouted long nets can break antenna rules again. The kit has no diode cell, so a round that repairs
  # nothing or leaves as many violations ends the loop.
  set rounds 0
  set violations [check_antennas]
  while {$violations > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
    eco_detailed_route $route_arguments
    incr rounds
    set remaining [check_antennas]
    if {$remaining >= $violations} {
      break
    }
    set violations $remaining
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  utl::report "eco: [drt::detailed_route_num_drvs] detailed route violations, $rounds antenna rounds"
}

# fill
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# timing on the result's own extraction
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/6_1_eco.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco.spef
}
eco_report after
