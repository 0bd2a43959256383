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

proc hold_fix {rounds buffer {setup_reserve 60} {target 0.0}} {
  set candidates [hold_fix_candidates]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach pin $candidates {
      set hold [get_property $pin slack_min]
      if {$hold ne "" && $hold < $target && [get_property $pin slack_max] > $setup_reserve} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    set index 0
    foreach pin $pins {
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -buffer_name hold_fix_${round}_$index -net_name hold_fix_net_${round}_$index
      incr index
    }
    utl::report "hold fix: round $round, [llength $pins] buffers"
    estimate_parasitics -placement
  }
  report_worst_slack -min
}
