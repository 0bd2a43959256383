# hold misses that repair_timing leaves
# repair_timing stops on some endpoints with setup slack to spare (RSZ-0064), mostly scan inputs and
# register file data pins. Each round puts one buffer in front of every such pin whose setup slack
# can pay for it, then times again, until every such pin reaches the target slack.
# Clock pins of macros and partitions are left out: taken as data pins, they got three or four buffers
# each at the top (run top-route-4), which delay those clocks.
proc hold_fix_candidates {} {
  set pins [all_registers -data_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![llength [get_property $pin clocks]]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# With HOLD_DELAY_CELLS set (a list of cell, least shortfall in ps and least setup slack in ps), a pin
# short of the target by at least a cell's shortfall gets that delay cell in place of the buffer. One
# buffer a round gave the top 19,891 hold cells, 3.9 an endpoint, most of them where the strip's
# centre was left unrouted (run top-route-5).
proc hold_fix_cell {buffer shortfall setup} {
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    foreach {cell least reserve} $::env(HOLD_DELAY_CELLS) {
      if {$shortfall >= $least && $setup > $reserve} {
        return $cell
      }
    }
  }
  return $buffer
}

proc hold_fix {rounds buffer {setup_reserve 60} {target 0.0}} {
  set candidates [hold_fix_candidates]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach pin $candidates {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold ne "" && $hold < $target && $setup > $setup_reserve} {
        lappend pins [list $pin [hold_fix_cell $buffer [expr {$target - $hold}] $setup]]
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    set index 0
    set cells {}
    foreach entry $pins {
      lassign $entry pin cell
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name hold_fix_${round}_$index -net_name hold_fix_net_${round}_$index
      dict incr cells $cell
      incr index
    }
    utl::report "hold fix: round $round, [llength $pins] buffers ([join [lmap {cell count} $cells {format {%s %d} $cell $count}] {, }])"
    estimate_parasitics -placement
  }
  report_worst_slack -min
}
