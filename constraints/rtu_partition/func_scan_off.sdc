# scan held off in functional sign-off; the flow leaves it free so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]

# slew
# The register files' views set no slew limit on their pins, so the cells' 320 ps bounds every pin in
# functional sign-off and in the ECO rounds, which read these constraints. The earlier stages leave it out:
# with it, global placement ended congested and the first global route overflowed (run rebuild-2).
set_max_transition 320 [current_design]
