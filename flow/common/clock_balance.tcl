# clock gates hung early on the tree
# The tree builder balances to the clock gates' clock pins, not to their registers. One gate on an early
# leaf put its 251 registers 50 to 70 ps ahead of the rest (run partition-route-3). Each round puts one
# clock buffer in front of the clock pin of every gate whose registers' mean arrival is more than the
# tolerance ahead of the mean of all registers on the same clock, then times again. Measured against every
# register at the top, the fabric_clk gates of the fill manager and the node FIFO read 346 to 357 ps ahead
# of core_clk's mean and took 96 buffers (run top-route-8).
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

# the mean register arrival of each clock
proc clock_targets {} {
  set targets {}
  foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      continue
    }
    set mean [mean_arrival $pins]
    if {$mean eq ""} {
      error "clock balance: no clock arrival at the registers of [get_name $clock]"
    }
    dict set targets [get_name $clock] $mean
  }
  return $targets
}

proc balance_clock_gates {buffer tolerance rounds} {
  set clock_of {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set clock_of [get_full_name $pin] [get_name $clock]
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set sinks [clock_gate_sinks $inst]
      if {![llength $sinks]} {
        continue
      }
      set clocks [lsort -unique [lmap pin $sinks {
        expr {[dict exists $clock_of [get_full_name $pin]] ? [dict get $clock_of [get_full_name $pin]] : "none"}
      }]]
      if {[llength $clocks] != 1 || $clocks eq "none"} {
        error "clock balance: [$inst getName] clocks registers of '$clocks'"
      }
      lappend gates [list $inst $sinks $clocks]
    }
  }
  set tolerance [sta::time_ui_sta $tolerance]
  report_worst_slack -max
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set targets [clock_targets]
    set early {}
    foreach gate $gates {
      lassign $gate inst sinks clock
      set target [dict get $targets $clock]
      set mean [mean_arrival $sinks]
      if {$mean ne "" && $mean < $target - $tolerance} {
        lappend early $inst
        utl::report [format "clock balance: round %d, %s %.1f ps ahead on %s, %d registers" $round [$inst getName] \
          [sta::time_sta_ui [expr {$target - $mean}]] $clock [llength $sinks]]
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
  set targets [clock_targets]
  set worst 0.0
  foreach gate $gates {
    lassign $gate inst sinks clock
    set target [dict get $targets $clock]
    set mean [mean_arrival $sinks]
    if {$mean ne ""} {
      set worst [expr {max($worst, $target - $mean)}]
    }
  }
  utl::report [format "clock balance: %d buffers in front of clock gates, the earliest gate %.1f ps ahead" \
    $inserted [sta::time_sta_ui $worst]]
}
