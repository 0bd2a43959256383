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

# register files: their M4 rails meet M5 straps of their own
# This grid gave 1.17% at the ray store files (run partition-route-3). Straps at 2.7 um over the whole core
# and 1.2 um over the files routed at first, but the route of the nets repaired at global route then
# stopped on congestion (runs partition-route-4 and partition-route-5), so the grid stays as routed.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
