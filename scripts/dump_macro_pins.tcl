# pin boxes of the macros inside a block, or the placements of block copies in a top, for check_pin_markers.py
# CHECK_ODB database, CHECK_MODE block or top, CHECK_MASTER the block's master (top mode), CHECK_LAYER (block
# mode), CHECK_OUT the text file written
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}
set out [open $::env(CHECK_OUT) w]
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$::env(CHECK_MODE) eq "top"} {
    if {[$master getName] ne $::env(CHECK_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    puts $out "copy [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    incr count
    continue
  }
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getOrigin] ox oy
  switch [$inst getOrient] {
    R0 { set sx 1; set sy 1 }
    MX { set sx 1; set sy -1 }
    MY { set sx -1; set sy 1 }
    R180 { set sx -1; set sy -1 }
    default { error "dump_macro_pins: [$inst getName] is turned [$inst getOrient]" }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne $::env(CHECK_LAYER)} {
          continue
        }
        set xs [lsort -integer [list [expr {$ox + $sx * [$geometry xMin]}] [expr {$ox + $sx * [$geometry xMax]}]]]
        set ys [lsort -integer [list [expr {$oy + $sy * [$geometry yMin]}] [expr {$oy + $sy * [$geometry yMax]}]]]
        puts $out "pin [$inst getName] [$mterm getName] [$master getName] [um [lindex $xs 0]] [um [lindex $ys 0]] [um [lindex $xs 1]] [um [lindex $ys 1]]"
        incr count
      }
    }
  }
}
close $out
if {$count == 0} {
  error "dump_macro_pins: nothing to write from $::env(CHECK_ODB)"
}
puts "dump_macro_pins: $count lines in $::env(CHECK_OUT)"
