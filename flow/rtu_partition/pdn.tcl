# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M6 straps are the partition's supply pins
# At a 5.4 um pitch, doubled only over the lanes and above the register file row, sign-off read 0.6% at
# clock buffer clusters outside the lanes (run partition-route-3); M5 carried 24.6% and M6 11.3% of their
# tracks at global route, so both are laid at half that pitch over the whole core.
set strap_pitch 2.7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files: their M4 rails meet M5 straps of their own
# Two straps a file at a 2.4 um pitch fed each 5.6 mW file through six M5-M6 crossings, 1.0 to 1.66 mA
# each, and gave the partition's worst drop, 1.17% at the ray store files (run partition-route-3). At
# 1.2 um four straps a file meet twice the M6 straps; the first stays 1.5 um clear of the pin edge.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 1.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
