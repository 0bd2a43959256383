# clock gates hung early on the tree
# The tree builder balances to the clock gates' clock pins, not to their registers. One gate on an early
# leaf put its 251 registers 50 to 70 ps ahead of the rest (run partition-route-3). Each round puts one
# clock buffer in front of the clock pin of every gate whose registers' mean arrival is more than the
# tolerance ahead of the mean of all registers, then times again.
proc clock_arrival {pin} {
  set found {}
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* ^ (clock prop)*" [$path tag]]} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

# the register clock pins under a gate, through the tree's buffers and inverters
proc clock_gate_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$load getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getSigType] ne "POWER" && [$out getSigType] ne "GROUND"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [get_pins "[$load getName]/CLK"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc balance_clock_gates {buffer tolerance rounds} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set sinks [clock_gate_sinks $inst]
      if {[llength $sinks]} {
        lappend gates [list $inst $sinks]
      }
    }
  }
  set tolerance [sta::time_ui_sta $tolerance]
  report_worst_slack -max
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set target [mean_arrival [all_registers -clock_pins]]
    set early {}
    foreach gate $gates {
      lassign $gate inst sinks
      set mean [mean_arrival $sinks]
      if {$mean ne "" && $mean < $target - $tolerance} {
        lappend early $inst
        utl::report [format "clock balance: round %d, %s %.1f ps ahead, %d registers" $round [$inst getName] \
          [sta::time_sta_ui [expr {$target - $mean}]] [llength $sinks]]
      }
    }
    if {![llength $early]} {
      break
    }
    foreach inst $early {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins "[$inst getName]/CLK"] \
        -buffer_name clock_balance_${round}_$inserted -net_name clock_balance_net_${round}_$inserted
      incr inserted
    }
    estimate_parasitics -placement
    report_worst_slack -max
  }
  set target [mean_arrival [all_registers -clock_pins]]
  set worst 0.0
  foreach gate $gates {
    set mean [mean_arrival [lindex $gate 1]]
    if {$mean ne ""} {
      set worst [expr {max($worst, $target - $mean)}]
    }
  }
  utl::report [format "clock balance: %d buffers in front of clock gates, the earliest gate %.1f ps ahead" \
    $inserted [sta::time_sta_ui $worst]]
}
