set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M6 straps are the partition's supply pins
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# the child-test lanes carry the peak load in the centre third, above the register files, so the
# straps there are doubled by a second set at half a pitch.
set lane_left [expr {floor($core_width / 3 / $strap_pitch) * $strap_pitch}]
set lane_straps [expr {int(ceil($core_width / 3 / $strap_pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$lane_left + 0.3 + $strap_pitch / 2}] -number_of_straps $lane_straps
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax] - [$core yMin])}]
  }
}
set lane_bottom [expr {ceil(double($macro_top) / $micron / $strap_pitch) * $strap_pitch}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset [expr {$lane_bottom + 0.513 + $strap_pitch / 2}] \
  -number_of_straps [expr {int(($core_height - $lane_bottom) / $strap_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files: their M4 rails meet three pairs of wide M5 straps of their own, centred on the cell
# With the 0.12 um straps at 2.4 um the ray store files read 8.17 mV; three 0.216 um pairs take the wide
# power via and read 1.77 mV, and leave the global route as it was (run partition-ir-1).
set file_pair [expr {2 * 0.216 + 0.072}]
foreach {cell pitch} {fakeregfile_32x46 1.2 fakeregfile_128x64 2.4} {
  set width [expr {double([[[ord::get_db] findMaster $cell] getWidth]) / $micron}]
  define_pdn_grid -name files_$cell -voltage_domains CORE -macro -cells $cell -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid files_$cell -layer M5 -width 0.216 -spacing 0.072 -pitch $pitch -number_of_straps 3 \
    -offset [expr {round(($width / 2 - $pitch - $file_pair / 2) * 1000) / 1000.0}]
  add_pdn_connect -grid files_$cell -layers {M4 M5}
  add_pdn_connect -grid files_$cell -layers {M5 M6}
}
