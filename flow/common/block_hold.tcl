# hold on paths from the hardened partitions
# On the same routed databases, flat timing read the worst path from a partition's output, from
# u_partition_2/node_req_valid to a request queue clock gate enable, at -33.1 ps at FF, where sign-off
# read -18.5 ps on the partition's timing view (run top-route-7 with run partition-route-3). The
# endpoints that the partitions' outputs reach get a target of their own.
#
# On the routed top, insert_buffer stopped the session with a floating point exception in the detailed
# placer's legal position search (Opendp::pointOffMacro) at the first register beside a partition. The
# pass here puts each cell on the database directly, at its load, and leaves it to the stage's
# legalisation of new cells.

# register and clock gate inputs in the fan-out of the partitions' outputs, through combinational cells
proc block_output_endpoints {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen {}
  set endpoints {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
          continue
        }
        lappend endpoints [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $endpoints
}

# one cell in front of a load pin, placed at the load
proc block_hold_insert {pin cell name} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set master [[ord::get_db] findMaster $cell]
  if {$iterm eq "NULL" || $net eq "NULL" || $master eq "NULL"} {
    error "block hold: cannot buffer [get_full_name $pin] with $cell"
  }
  # a name that an earlier round left on the database gets a suffix
  set base $name
  for {set suffix 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr suffix} {
    set name ${base}_$suffix
  }
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# the input pin on the worst hold path to an endpoint with the most setup slack
# u_node_cache.store_count[2][2] kept -14.2 ps at FF through both passes, with 36.5 ps of setup slack at its
# D pin, while the gate input where the partition's node_req_valid joins its cone had 887.5 ps (run
# top-route-9). A pin whose own setup slack cannot pay for a cell gets it there.
proc block_hold_upstream {pin target} {
  set best ""
  set best_setup ""
  set path [find_timing_paths -to $pin -path_delay min]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [$point_pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [get_property $point_pin direction] ne "input"} {
      continue
    }
    set hold [get_property $point_pin slack_min]
    set setup [get_property $point_pin slack_max]
    if {$hold ne "" && $setup ne "" && $hold < $target && ($best eq "" || $setup > $best_setup)} {
      set best $point_pin
      set best_setup $setup
    }
  }
  return [list $best $best_setup]
}

# rounds of one cell a pin, each pin short of the target whose setup slack, or that of a pin before it on
# the path, can pay for it
proc block_hold_rounds {label pins rounds buffer setup_reserve target} {
  set added 0
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    set chosen {}
    foreach pin $pins {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold eq "" || $hold >= $target} {
        continue
      }
      if {$setup <= $setup_reserve} {
        lassign [block_hold_upstream $pin $target] pin setup
        if {$pin eq "" || $setup <= $setup_reserve} {
          continue
        }
        incr moved
      }
      set name [get_full_name $pin]
      if {![dict exists $chosen $name]} {
        dict set chosen $name 1
        lappend short [list $pin [hold_fix_cell $buffer [expr {$target - $hold}] $setup]]
      }
    }
    if {![llength $short]} {
      break
    }
    foreach entry $short {
      lassign $entry pin cell
      block_hold_insert $pin $cell ${label}_${round}_$added
      incr added
    }
    utl::report "block hold: $label round $round, [llength $short] cells"
  }
  set left 0
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $target} {
      incr left
    }
  }
  utl::report "block hold: $label, $added cells ($moved ahead of their endpoints), $left of [llength $pins] pins left under $target ps"
}
