# scan held off in functional sign-off; the flow leaves it free so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]
