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

# the loads' span and their groups within the reach along the longer side
proc clock_groups {iterms reach} {
  set xs [lmap iterm $iterms {[[$iterm getInst] getBBox] xMin}]
  set ys [lmap iterm $iterms {[[$iterm getInst] getBBox] yMin}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $reach} {
    return [list $width $height [list $iterms]]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $iterms {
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
  return [list $width $height $groups]
}

# a copy of a clock buffer on the same input net, at the centre of the loads that it takes over
proc clock_buffer_copy {block driver name group} {
  set inst [$driver getInst]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  lassign [clock_leaf_centre $group] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$copy findITerm Y] connect $output
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $output
  }
  return $copy
}

# a copy of the driver for each group but the one that it keeps, named PREFIX_1, PREFIX_2 and so on
proc clock_copy_groups {block driver prefix groups keep} {
  set index 1
  foreach group $groups {
    if {$group ne $keep} {
      clock_buffer_copy $block $driver "${prefix}_$index" $group
      incr index
    }
  }
  return [expr {$index - 1}]
}

proc clock_cut_report {label net loads width height unit groups} {
  utl::report [format "%s: %s (%s over %.1f x %.1f um) in %d groups" $label [$net getName] $loads \
    [expr {$width / double($unit)}] [expr {$height / double($unit)}] [llength $groups]]
}

proc split_wide_clock_leaves {reach {branch_reach ""}} {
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
  set parents {}
  foreach leaf $leaves {
    lassign $leaf net driver sinks dummies
    lassign [clock_groups $sinks $reach] width height groups
    set leaf_inst [$driver getInst]
    if {[llength $groups] == 1} {
      # a narrow leaf whose buffer stands away from it is moved to its registers
      lassign [clock_leaf_centre $sinks] x y
      set box [$leaf_inst getBBox]
      set off [expr {abs($x - ([$box xMin] + [$box xMax]) / 2.0) + abs($y - ([$box yMin] + [$box yMax]) / 2.0)}]
      if {$off > $reach} {
        clock_leaf_move $leaf_inst $dummies $x $y
        dict set parents [[$leaf_inst findITerm A] getNet] 1
        incr moved
      }
      continue
    }
    dict set parents [[$leaf_inst findITerm A] getNet] 1
    clock_leaf_move $leaf_inst $dummies {*}[clock_leaf_centre [lindex $groups 0]]
    incr copies [clock_copy_groups $block $driver clock_leaf_$split $groups [lindex $groups 0]]
    clock_cut_report "clock leaves" $net "[llength $sinks] registers" $width $height $unit $groups
    incr split
  }
  utl::report "clock leaves: $split of [llength $leaves] leaf nets split, $copies leaf buffer copies, $moved leaf buffers moved to their registers"
  if {$branch_reach ne ""} {
    split_wide_clock_branches [dict keys $parents] $branch_reach
  }
  return $copies
}

# Copies and moved leaf buffers stretch the nets that feed them. One long-wire buffer of the tree builder then
# reached 11 leaf buffers over 83 x 58 um, and the far leaf's port registers read 70.7 ps after the mean at SS
# against 55.6 (run top-route-9). Such a net wider than its reach is cut in the same way one level up, so the
# depth from the root stays the same. The group nearest its buffer stays on it and the buffer stays in place,
# since it stands where the tree builder balanced its input wire.
proc split_wide_clock_branches {nets reach} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set reach [expr {round($reach * $unit)}]
  set split 0
  set copies 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set macro 1
      }
      set outputs [lsearch -all -inline -not [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : "NULL"}}] NULL]
      # dummy loads keep the buffer's balance and stay with it
      if {[llength $outputs] || [[$inst getMaster] isSequential]} {
        lappend loads $iterm
      }
    }
    if {$macro || [llength $loads] < 2} {
      continue
    }
    lassign [clock_groups $loads $reach] width height groups
    if {[llength $groups] == 1} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest [lindex [lsort -real -index 0 [lmap group $groups {
      lassign [clock_leaf_centre $group] x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $group
    }]] 0 1]
    incr copies [clock_copy_groups $block $driver clock_branch_$split $groups $nearest]
    clock_cut_report "clock branches" $net "[llength $loads] loads" $width $height $unit $groups
    incr split
  }
  utl::report "clock branches: $split of [llength $nets] nets that feed cut or moved leaves split, $copies buffer copies"
}
