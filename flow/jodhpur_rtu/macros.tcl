set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

proc index_of {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "no index matching $pattern in [$inst getName]"
  }
  return $index
}

# partitions
# one in each corner of the core, pin edges toward the strip, mirrored so that every cache-side pin group
# lands at the centre line
lassign [size_of rtu_partition] partition_width partition_height
# place_macro moves a block east by up to one M5 track to put its pins on track, so the right-hand column starts a
# track further west to stay inside the core
set track 0.048
set left_x $core_left
set right_x [expr {$core_right - $partition_width - $track}]
set lower_y $core_bottom
set upper_y [expr {$core_top - $partition_height}]
set channel [expr {$right_x - $left_x - $partition_width}]
set strip_bottom [expr {$lower_y + $partition_height}]
set strip_top $upper_y
set strip_height [expr {$strip_top - $strip_bottom}]

if {$channel < 0.0 || $channel > 12.0} {
  error [format "the channel between partitions is %.2f um, and the specification allows 12" $channel]
}
if {$strip_height < 60.0} {
  error [format "the strip between the partition rows is %.2f um, too low for the banks and their routes" \
    $strip_height]
}

set partitions [instances_of rtu_partition]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set partition_places {
  0 {left lower R0}
  1 {right lower MY}
  2 {left upper MX}
  3 {right upper R180}
}
foreach inst $partitions {
  lassign [dict get $partition_places [index_of $inst {u_partition_(\d+)$}]] side row orientation
  place_macro -macro_name [$inst getName] -location [list [set ${side}_x] [set ${row}_y]] -orientation $orientation
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core after placement"
  }
}

# data banks and tags
# The banks form one row at the middle of the strip, mirrored in pairs so that every pin edge faces the crossbar at
# the centre line. The tags stand in two columns beyond the outer banks, a pair in each, because above the inner
# banks they took the strip's free height exactly where the crossbar's nets cross.
set centre_x [expr {($core_left + $core_right) / 2.0}]
set strip_middle [expr {($strip_bottom + $strip_top) / 2.0}]
# The crossbar's gap between the inner banks was 20 um and the channels between inner and outer banks 12:
# both stayed the hottest part of the global route, and the unlimited detailed route left most of its
# violations there (runs top-route-4, top-route-5) while the strip's ends stayed lightly used, so both
# are wider now.
set crossbar_gap 36.0
set bank_channel 16.0
set pin_channel 12.0
set tag_gap 2.0
lassign [size_of fakeram7_64x256] bank_width bank_height
lassign [size_of fakeram7_64x28] tag_width tag_height
set bank_y [expr {$strip_middle - $bank_height / 2.0}]
set inner_west [expr {$centre_x - $crossbar_gap / 2.0 - $bank_width}]
set outer_west [expr {$inner_west - $bank_channel - $bank_width}]
set inner_east [expr {$centre_x + $crossbar_gap / 2.0}]
set outer_east [expr {$inner_east + $bank_width + $bank_channel}]
set tags_west [expr {$outer_west - $pin_channel - $tag_width}]
set tags_east [expr {$outer_east + $bank_width + $pin_channel}]
set tag_lower_y [expr {$strip_middle - $tag_gap / 2.0 - $tag_height}]
set tag_upper_y [expr {$strip_middle + $tag_gap / 2.0}]

# the kit's SRAMs have every pin on their west edge, so MY turns it east
set bank_places [dict create \
  0 [list $outer_west $bank_y MY] \
  1 [list $inner_west $bank_y MY] \
  2 [list $inner_east $bank_y R0] \
  3 [list $outer_east $bank_y R0]]
set tag_places [dict create \
  0 [list $tags_west $tag_lower_y MY] \
  1 [list $tags_west $tag_upper_y MY] \
  2 [list $tags_east $tag_upper_y R0] \
  3 [list $tags_east $tag_lower_y R0]]

set banks [instances_of fakeram7_64x256]
set tags [instances_of fakeram7_64x28]
if {[llength $banks] != 4 || [llength $tags] != 4} {
  error "expected four banks and four tags, found [llength $banks] and [llength $tags]"
}
foreach inst $banks {
  lassign [dict get $bank_places [index_of $inst {g_bank\\?\[(\d+)\\?\]}]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
foreach inst $tags {
  lassign [dict get $tag_places [index_of $inst {g_bank\\?\[(\d+)\\?\]}]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
