# slew misses that repair_design leaves on a routed database
# The design repair sizes its buffering on Steiner estimates of the wires. On the extraction's longer
# routes it found the nets over the limit and changed none: 17 top nets, INVx1 and BUFx3 into partition
# pins (run top-eco-3), and the partition's scan enable net (run partition-eco-7). Each buffer or inverter
# that drives a pin over the threshold takes the next stronger cell of its family and threshold voltage,
# until the net's pins are within it or the family ends.

# Every instance pin counts, the partitions' and memories' too, since the constraints bound them at the
# cells' 320 ps where their views set no limit.
proc slew_fix_limited {pin} {
  return [expr {![catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst] && $inst ne "NULL"}]
}

proc slew_fix_worst {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![slew_fix_limited $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc slew_fix_stronger {master} {
  if {![regexp {^(INV|BUF|HB[0-9])x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $master - family drive fraction - vt]} {
    return {}
  }
  set current [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_$vt] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\[0-9\]+)(p\[0-9\]+)?(f?)_$vt\$" $name - size part]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    set strength [expr {$size + ($part eq "" ? 0 : 0.5)}]
    if {!$banned && $strength > $current && [[ord::get_db] findMaster $name] ne "NULL"} {
      lappend found [list $strength $name]
    }
  }
  return [lmap entry [lsort -real -index 0 -unique $found] {lindex $entry 1}]
}

# A net that its strongest driver leaves over the threshold has its loads over it moved to a new buffer at
# their centre: the net place13657 drove 77 scan enable pins from a BUFx24 and left 11 pins over the limit
# at SS (run partition-eco-8). The new net has no wires yet, so its pins read as if it had none.
proc slew_fix_split {net threshold cell index} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set loads {}
  set x 0.0
  set y 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold || ![slew_fix_limited $pin]} {
      continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend loads $pin
  }
  # a single far load would see the same wire at the new buffer's input
  if {[llength $loads] < 2} {
    return [list 0 [slew_fix_worst $net]]
  }
  set count [llength $loads]
  set location [list [expr {$x / $count / $unit}] [expr {$y / $count / $unit}]]
  # the command appends a number to both names and returns the new cell
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $loads -location $location \
    -buffer_name slew_split_$index -net_name slew_split_net_$index]
  set new_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set worst [expr {max([slew_fix_worst $net], [slew_fix_worst $new_net])}]
  utl::report [format "slew fix: %s split, %d loads to %s at %.2f %.2f um, worst %.1f" [get_full_name $net] \
    $count [get_name $buffer] {*}$location $worst]
  return [list 1 $worst]
}

# only data nets are split; the clock tree keeps its own balance
# Drivers at their largest size were left over when only buffers and inverters were split: a scan flop's
# QN at 323.6 ps and an OA21x2 at 319.7 ps on the top (run top-eco-6).
proc slew_fix_splittable {net} {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return 0
    }
  }
  return 1
}

proc slew_fix {threshold} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold || ![slew_fix_limited $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] [list $net $slew]
    }
  }
  # strongest misses first; a stronger cell loads its input net more, which may not go over the
  # threshold, nor over its own slew where that was over already
  set resized 0
  set split 0
  set left {}
  foreach name [lsort -command {apply {{a b} {
      upvar drivers drivers
      expr {[lindex [dict get $drivers $b] 1] > [lindex [dict get $drivers $a] 1] ? 1 : -1}}}} [dict keys $drivers]] {
    set net [lindex [dict get $drivers $name] 0]
    set inst [get_cells -of_objects [get_pins $name]]
    if {[catch {sta::sta_to_db_inst $inst} db_inst] || $db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
      continue
    }
    set original [[$db_inst getMaster] getName]
    set input [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == input"]]
    set input_limit $threshold
    if {$input ne ""} {
      set input_limit [expr {max($threshold, [slew_fix_worst $input])}]
    }
    set before [slew_fix_worst $net]
    set best $original
    set best_worst $before
    foreach master [slew_fix_stronger $original] {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      set worst [slew_fix_worst $net]
      if {($input ne "" && [slew_fix_worst $input] > $input_limit) || $worst >= $best_worst} {
        break
      }
      set best $master
      set best_worst $worst
      if {$worst <= $threshold} {
        break
      }
    }
    if {[[$db_inst getMaster] getName] ne $best} {
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
    }
    if {$best ne $original} {
      incr resized
      utl::report [format "slew fix: %s %s to %s, %.1f to %.1f" $name $original $best $before $best_worst]
    }
    if {$best_worst > $threshold && [info exists ::env(ECO_SLEW_SPLIT_CELL)] && [slew_fix_splittable $net]} {
      lassign [slew_fix_split $net $threshold $::env(ECO_SLEW_SPLIT_CELL) $split] inserted best_worst
      incr split $inserted
    }
    if {$best_worst > $threshold} {
      lappend left [format "%s (%s, %.1f)" $name $best $best_worst]
    }
  }
  utl::report [format "slew fix: %d drivers over %.1f, %d resized, %d split, %d left over: %s" [dict size $drivers] \
    $threshold $resized $split [llength $left] [join $left {, }]]
  return [llength $left]
}
