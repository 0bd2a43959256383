# clock leaf nets wider than a reach
# The tree builder bounds no leaf of a gated branch: behind u_result_return.east_clk one BUFx24 drove 14
# registers across 113 um of the strip, and 77 register clock pins read up to 220.6 ps of slew at TT
# against 60 (run top-route-8). A leaf whose registers span more than the reach is cut along its longer
# side into groups within the reach; the first group stays on the leaf buffer, moved to its centre, and
# each other group gets a copy of the leaf buffer at its centre on the same input net, so that every
# register keeps the same number of buffers from the root. A narrower leaf whose buffer stands more than
# the reach from its registers' centre is moved there, as the top's ECO patch does after the route.
proc clock_leaf_sinks {net} {
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # the macro tree's leaves (memories and partitions) keep their own balance
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      lappend sinks $iterm
      continue
    }
    set outputs [lsearch -all -inline -not [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : "NULL"}}] NULL]
    if {[llength $outputs]} {
      return ""
    }
    lappend dummies $iterm
  }
  return [list $sinks $dummies]
}

proc clock_leaf_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc clock_leaf_move {inst dummies x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach dummy $dummies {
    [$dummy getInst] setLocation $x $y
    [$dummy getInst] setPlacementStatus PLACED
  }
}

proc split_wide_clock_leaves {reach} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $unit)}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set found [clock_leaf_sinks $net]
    if {$found eq "" || [llength [lindex $found 0]] < 2} {
      continue
    }
    lappend leaves [list $net $driver {*}$found]
  }
  set split 0
  set copies 0
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks dummies
    set xs [lmap iterm $sinks {[[$iterm getInst] getBBox] xMin}]
    set ys [lmap iterm $sinks {[[$iterm getInst] getBBox] yMin}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $reach} {
      # a narrow leaf whose buffer stands away from it is moved to its registers
      lassign [clock_leaf_centre $sinks] x y
      set box [[$driver getInst] getBBox]
      set off [expr {abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0)}]
      if {$off > $reach} {
        clock_leaf_move [$driver getInst] $dummies $x $y
        incr moved
      }
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -index 1 [lmap iterm $sinks {
      set box [[$iterm getInst] getBBox]
      list $iterm [expr {$axis ? [$box yMin] : [$box xMin]}]
    }]]
    set groups {}
    set group {}
    set start ""
    foreach item $order {
      lassign $item iterm at
      if {$start ne "" && $at - $start > $reach} {
        lappend groups $group
        set group {}
        set start ""
      }
      if {$start eq ""} {
        set start $at
      }
      lappend group $iterm
    }
    lappend groups $group
    set leaf_inst [$driver getInst]
    set input [[$leaf_inst findITerm A] getNet]
    set master [$leaf_inst getMaster]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        clock_leaf_move $leaf_inst $dummies {*}[clock_leaf_centre $group]
        incr index
        continue
      }
      set name "clock_leaf_${split}_$index"
      set copy [odb::dbInst_create $block $master $name]
      lassign [clock_leaf_centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$copy findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      incr copies
      incr index
    }
    utl::report [format "clock leaves: %s (%d registers over %.1f x %.1f um) in %d groups" [$net getName] \
      [llength $sinks] [expr {$width / double($unit)}] [expr {$height / double($unit)}] [llength $groups]]
    incr split
  }
  utl::report "clock leaves: $split of [llength $leaves] leaf nets split, $copies leaf buffer copies, $moved leaf buffers moved to their registers"
  return $copies
}
